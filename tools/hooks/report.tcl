# ============================================================================
# report.tcl   laypnr's list of failing paths, for the report stage
# ============================================================================
# One line for each register, port or bus that misses, with the share of
# its time in logic and in wire, and what the best wires would take.
report_failing_paths -format tsv -max_count 400 -file $::env(FLOW_OUT)/failing_paths.tsv
