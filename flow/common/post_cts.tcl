# port budgets count from the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
read_sdc $::env(BIPRED_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
