# Router hook: the checks by which each stage's run ends
switch -- $::env(FLOW_STAGE) {
  floorplan { check_run power_grid }
  place { check_run {placement power_grid timed clocked} }
}
