# Hold lost between the global route's estimate and extraction is repaired on
# the routed design, which is then routed and extracted again.
repair_routed_timing -hold_margin $::env(MBE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
