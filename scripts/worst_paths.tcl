# ============================================================================
# worst_paths.tcl
# Worst setup and hold paths of one mode and corner
# ============================================================================

foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_db $::env(PATHS_DESIGN)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# One path for each endpoint, the worst first, in every path group
set count $::env(PATHS_COUNT)
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json > $::env(PATHS_PREFIX)_setup.json
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json > $::env(PATHS_PREFIX)_hold.json
