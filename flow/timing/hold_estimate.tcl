# Hold slack at FF of every endpoint of a routed level, on one netlist, with
# the wires of each stage's estimate: placement, global route, the router's
# extraction and the sign-off run's extraction. The difference to the last
# is the error that a stage's hold target must cover.
source [file dirname [info script]]/../common/stage.tcl

read_stage $::env(DATABASE) 1
set out $::env(OUT)

proc endpoint_slacks {path} {
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -format end -scene FF \
    > $path.txt
}

# PLACEMENT ESTIMATE
estimate_parasitics -placement
endpoint_slacks $out/placement

# GLOBAL ROUTE ESTIMATE
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
endpoint_slacks $out/groute

# ROUTER EXTRACTION
# Read once for both corners, as the flow's ECO read it, then a corner each
read_spef $::env(ROUTER_SPEF)
endpoint_slacks $out/router_once
read_spef -corner SS $::env(ROUTER_SPEF)
read_spef -corner FF $::env(ROUTER_SPEF)
endpoint_slacks $out/router

# SIGN-OFF EXTRACTION
read_spef -corner SS $::env(SIGNOFF_SS_SPEF)
read_spef -corner FF $::env(SIGNOFF_FF_SPEF)
endpoint_slacks $out/signoff
exit
