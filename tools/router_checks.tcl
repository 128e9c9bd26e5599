# Router hook: the checks by which each stage's run ends. From the clock
# tree on, the stage scripts check the timed endpoints themselves, because
# with both corners loaded the timer lists unread inputs among them.
switch -- $::env(FLOW_STAGE) {
  floorplan { check_run power_grid }
  place { check_run {placement power_grid timed clocked} }
  cts { check_run {placement power_grid clocked} }
  route { check_run {placement power_grid clocked routed route_violations antennas} }
  eco { check_run {placement power_grid clocked routed route_violations antennas} }
  final { check_run {placement power_grid clocked routed route_violations antennas} }
}
