yosys -import
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set rtl_files $::env(RTL_FILES)

# liberty views at the slow corner
set cell_libs {}
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_SS_nldm_*.lib]
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# the clock target is the functional period that the flow closes at
set clock_period $func_period

# read
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
set blackboxes {}
foreach module {fakeram_256x64 fakeram_256x128 ICGx1_ASAP7_75t_L} {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$blackboxes {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# A register named *_copy* is a copy made for fan-out: it loads what another
# register loads, and synthesis would merge the two. Its flops are kept.
yosys proc
setattr -set keep 1 t:\$*dff* n:*_copy* %i

# generic synthesis, flat
set adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -noabc -booth -top $design -run :fine -extra-map $adders
synth -noabc -booth -top $design -run fine: -extra-map $adders
chformal -remove
delete t:\$print
opt -purge

# registers keep their names
splitnets
yosys rename -wire t:*DFF*
opt_clean

# flops on cells that have a scan twin
dfflibmap -liberty $flop_lib {*}$dont_use
opt

setundef -zero

# delay-driven mapping
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script flow/abc.script {*}$liberty {*}$dont_use -constr $constraints -D $clock_period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noexpr -nohex -nodec $build_dir/1_synth.v
