# limits far below any built tree, so every clock must fail
foreach clock [dict keys $limits] {
  dict set limits $clock {0.2 0.02}
}
