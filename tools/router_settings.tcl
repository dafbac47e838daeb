# laypnr's own settings, sourced by every layout stage through ROUTER_SETTINGS
proc router_settings {} {
  # Repairs answer the library's and the constraints' limits alone. laypnr
  # also buffers nets into and over hardened blocks, and resets, against
  # switching neighbours, which no limit here asks for; release 1.4's top
  # took some 4,200 nets of such cures.
  set_signoff_parts -noise_cures 0
}

# Hold repair pads ends that meet their margin narrowly and aims those that
# miss past it. Each class's margin already holds what sign-off needs, so
# neither is wanted.
proc hold_repair_options {} {
  return {-hold_missed_only -hold_beyond 0}
}
