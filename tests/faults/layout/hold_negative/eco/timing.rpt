routed, extracted wires
  scene           setup_wns    setup_tns   hold_wns     hold_tns
  func_slow           0.235        0.000      0.104        0.000
  func_fast           1.543        0.000     -0.009       -0.009
  capture_slow       17.543        0.000      0.104        0.000
  capture_fast       19.515        0.000     -0.009       -0.009
after detailed route, extracted wires
  scene           setup_wns    setup_tns   hold_wns     hold_tns
  func_slow           0.230        0.000      0.101        0.000
  func_fast           1.540        0.000      0.020        0.000
  capture_slow       17.540        0.000      0.101        0.000
  capture_fast       19.510        0.000      -0.012       -0.012
