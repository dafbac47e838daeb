# PORT REGISTERS
# Every stream port register of the routed top must be clocked within
# PORT_REGISTERS_LIMIT ps of the mean arrival at the top's registers, as
# sign-off times the top at SS: late rising arrival on the sign-off run's
# parasitics, with the partitions' views and the func constraints. The flow's
# own outputs are never prerequisites here, so that these targets can't start
# a layout stage.
PORT_REGISTERS_OUT ?= $(BUILD)/sge_top
PORT_REGISTERS_LIMIT ?= 10.0
PORT_REGISTERS_SDC ?= constraints/sge_top.sdc
PORT_REGISTERS_VIEWS = $(BUILD)/sge_tile/sge_tile_ss.lib $(BUILD)/sge_merge/sge_merge_ss.lib
PORT_REGISTERS_INPUTS = $(BUILD)/sge_top/final.odb $(BUILD)/signoff/sge_top/parasitics/SS.spef \
  $(PORT_REGISTERS_VIEWS) $(PORT_REGISTERS_SDC)

# $(call port_register_arrivals,NAME,DELAY_PS) runs the timing session into
# $(PORT_REGISTERS_OUT)/NAME.tsv
port_register_arrivals = \
	test -n "$(PNR)" || { echo "PNR is not set: include tools/tools.mk"; exit 1; }; \
	missing=""; for file in $(PORT_REGISTERS_INPUTS); do test -f $$file || missing="$$missing $$file"; done; \
	test -z "$$missing" || { echo "port register inputs missing:$$missing"; exit 1; }; \
	mkdir -p $(PORT_REGISTERS_OUT) && rm -f $(PORT_REGISTERS_OUT)/$(1).* && \
	THREADS=$(THREADS) CORNER=SS SDC_MODE=func SDC=$(PORT_REGISTERS_SDC) DATABASE=$(BUILD)/sge_top/final.odb \
	  SPEF=$(BUILD)/signoff/sge_top/parasitics/SS.spef VIEWS="$(PORT_REGISTERS_VIEWS)" \
	  DELAY_PS=$(2) OUT=$(PORT_REGISTERS_OUT)/$(1).tsv \
	  $(PNR) flow/timing/port_registers.tcl > $(PORT_REGISTERS_OUT)/$(1).log 2>&1 \
	  || { tail -n 20 $(PORT_REGISTERS_OUT)/$(1).log; exit 1; }

.PHONY: check-port-registers check-port-registers-fails
check-port-registers:
	@$(call port_register_arrivals,port_registers,)
	$(PYTHON) flow/timing/port_registers.py --arrivals $(PORT_REGISTERS_OUT)/port_registers.tsv \
	  --out $(PORT_REGISTERS_OUT)/port_registers.txt --limit $(PORT_REGISTERS_LIMIT)

# The port register nearest the mean, clocked PORT_REGISTERS_DELAY ps late
# on the wire into its clock pin, must be refused.
PORT_REGISTERS_DELAY ?= 15
check-port-registers-fails:
	@$(call port_register_arrivals,port_registers_fails,$(PORT_REGISTERS_DELAY))
	$(PYTHON) flow/timing/port_registers.py --arrivals $(PORT_REGISTERS_OUT)/port_registers_fails.tsv \
	  --out $(PORT_REGISTERS_OUT)/port_registers_fails.txt --limit $(PORT_REGISTERS_LIMIT) --expect-fail
