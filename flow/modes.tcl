# Functional and shift modes

# Time the shift mode beside the functional one
# Repair then sees the chains and the paths that functional mode drops (the reset pins and
# the APB staging register), which need hold in shift. The first named mode replaces the
# default one, so the functional constraints are read again under their own name.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNCTIONAL_SDC)
set_mode shift
define_scene slow_shift -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
