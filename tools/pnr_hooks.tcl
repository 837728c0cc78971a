# laypnr hooks

# estimates from the extraction rules
# With the platform's wire values alone, the estimates at global route read setup 0.14 ns worse and hold 0.02 ns better than extraction.
proc hook_read_rc {} {
  set_extraction_rules_file [flow_env FLOW_RCX]
}
