# Synthesis of the rbu block

yosys -import
source $::env(FLOW_SCRIPTS)/platform.tcl

set top $::env(FLOW_RTL_TOP)
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

set flavours $::env(FLOW_SYNTH_VT)
set primary_vt [lindex $flavours 0]
set libs [stdcell_libs SS $flavours]
set dont_use_args {}
foreach cell $dont_use_cells { lappend dont_use_args -dont_use $cell }

# cells and macros as black boxes
foreach lib $libs { read_liberty -overwrite -setattr liberty_cell -lib $lib }
foreach lib [macro_libs] { read_liberty -overwrite -setattr liberty_cell -lib $lib }

# RTL; the macros' simulation models are replaced by their Liberty views
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {$::env(FLOW_REPLAY_DEPTH) ne ""} { lappend slang_args -G REPLAY_DEPTH=$::env(FLOW_REPLAY_DEPTH) }
foreach master $macro_masters { lappend slang_args --blackboxed-module $master }
read_slang {*}$slang_args {*}$::env(FLOW_RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# The keep attribute of the pipes' register copies lands on their wires,
# and opt_merge would still fold the four equal copies into one flop. It is
# set on the flops themselves.
setattr -set keep 1 w:* a:keep %i %ci1 {t:$dff*} %i

synth -flatten -top $top -noabc
opt -purge

# cells take the names of the registers they drive, so that later stages
# can find registers such as the synchronisers by name
yosys rename -wire

# clock gates from register enables; SE is tied low here and joined to
# scan_en when the scan flops are swapped in
clockgate -pos ICGx1_ASAP7_75t_$primary_vt ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(FLOW_CLOCK_GATE_MIN_SIZE)

# flops map to DFFHQN, whose SDFH twin is swapped in at floorplan
dfflibmap -liberty [seq_lib SS $primary_vt] {*}$dont_use_args
opt

# delay-driven mapping at the slow corner
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $handle "set_load 3.9"
close $handle
setundef -zero
set abc_libs {}
foreach lib $libs { lappend abc_libs -liberty $lib }
abc -script $::env(FLOW_SCRIPTS)/abc.script -D $::env(FLOW_CLOCK_PERIOD_PS) \
  -constr $constraints {*}$abc_libs {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# reports
tee -o $reports/1_synth.check.txt check
set stat_libs {}
foreach lib [concat $libs [macro_libs]] { lappend stat_libs -liberty $lib }
tee -o $reports/1_synth.stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v

# sign-off reads the netlist under this name
file copy -force $results/1_synth.v $results/synth.v
