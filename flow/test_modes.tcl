# The flow's constraints are those of func, which leave out the hold and removal checks of the
# tester's inputs and of the reset bypass in shift and capture. Both test modes join func here as
# modes of their own, each timed at both corners, so that the repairs that follow see them too.
set sdc $::env(LEVEL_SDC)
set ::clock_tree_built 1

# the first mode named takes the place of the default one and drops its constraints
set_mode func
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]

foreach mode {shift capture} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

unset ::env(SIGNOFF_MODE)
set_mode func
