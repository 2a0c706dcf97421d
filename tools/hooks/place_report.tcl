# ============================================================================
# place_report.tcl  Cause of each late path after placement
# ============================================================================

# Logic, wire or skew, by register, for every end within 100 ps of failing
report_failing_paths -format tsv -slack_max 100 -file $::build/5_place.late_paths.tsv
