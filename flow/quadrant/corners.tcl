# Slow and fast scenes in one session

# Add the fast corner to the slow one that common.tcl read
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
define_scene slow -mode default \
  -liberty [list sg13g2_stdcell_slow_1p08V_125C {*}[lmap master $sram_masters {string cat $master _slow_1p08V_125C}]]
define_scene fast -mode default \
  -liberty [list sg13g2_stdcell_fast_1p32V_m40C {*}[lmap master $sram_masters {string cat $master _fast_1p32V_m55C}]]
