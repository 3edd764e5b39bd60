# Hold repair of the top's stages from the clock tree on

# Hold is repaired on the libraries' own hold times with a small margin, with the delay cells let in
# for the repair alone.
proc repair_hold {args} {
  global hold_cells hold_margin
  run_hook before_hold_repair
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin {*}$args
  set_dont_use $hold_cells
  run_hook after_hold_repair
}
