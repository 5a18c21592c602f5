yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)

# LIBRARIES
# Every flavour at SS, and the macros, as cells with ports only.
set cell_libs $::env(LIBS_SS)
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# RTL
# A partition below this level stands as a black box with the ports of its RTL.
set slang_args [list --top $level --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# PARTITION INSTANCES
# A partition below this level is a hard macro here, so its instances carry no parameters.
foreach module $::env(BLACKBOXES) {
  set cell_dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cell_dump] {
    setparam -unset $name t:$module
  }
}

# REGISTER ARRAYS
# Unpacked arrays are mapped to flops before synth, which would otherwise fold their registers
# into memory ports and map them back under generated names.
yosys proc
flatten
memory_collect
memory_map

# KEEP REGISTERS APART
# Every flop is split to single bits and kept until its name is set, because wreduce joins the
# equal bits of a vector and opt_merge joins equal flops. The reset pipeline's per-destination
# copies must stay apart.
setattr -set keep 1 {t:$*dff*}
simplemap {t:$*dff*}

# POWER-UP STATE
# Registers without a reset start at 0, as the comparison with the RTL starts them. Otherwise
# opt_dff replaces a flop that only ever loads 1 (u_header_store.needed_q[0]) with a constant.
setundef -zero -init {t:$_*DFF*}

# GENERIC SYNTHESIS
# Adders stay generic for ABC, because the kit's full adders are slow at SS, and the
# Kogge-Stone map keeps carry chains shallow. ABC runs once, after the flops are mapped.
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
# Each flop is named after the register bit it holds, so equivalence and scan find them.
splitnets
yosys rename -wire {t:$_*DFF*}
setattr -unset keep {t:$_*DFF*}
setattr -unset init
opt_clean -purge

# FLOPS
# DFFHQx4 has no scan twin, so every register maps to a DFFHQN that becomes an SDFH later.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(SEQ_LIB_SS) {*}$dont_use_args
opt

# LOGIC
# The speed script maps for the clock over LVT, RVT and SLVT.
set driver BUFx2_ASAP7_75t_L
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $driver"
puts $constraints "set_load 3.9"
close $constraints
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -D $::env(CLOCK_PS) -constr $build/abc.constr
setundef -zero
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf $driver A Y

# REPORTS
tee -o $build/synth_check.txt check -mapped
tee -q -o $build/synth_stat.json stat -json {*}$liberty_args
tee -o $build/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
