yosys -import

set level $::env(LEVEL)
set stage synth
set build_root $::env(BUILD_ROOT)
source flow/$level.tcl
source flow/libraries.tcl

# LIBRARIES
# Mapping uses the slow RVT cells alone. LVT and SLVT come in later, through repair by slack.
set map_libs [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set seq_lib [lindex $map_libs end]

foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# The clock gate wrapper instantiates the LVT gate, since clock cells are LVT (Specification, Clock
# tree), so the LVT sequential cells are known too; mapping still uses the RVT ones alone.
read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The top elaborates the partitions' sources before it takes them as black boxes, so their
# memories must be known cells there too.
if {![info exists partition_memories]} {
  set partition_memories {}
}
foreach macro [concat $level_macros $partition_memories] {
  if {[file exists $lib_dir/$macro.lib]} {
    read_liberty -overwrite -setattr liberty_cell -lib $lib_dir/$macro.lib
  }
}

# ELABORATION
# The extractor's selection loops unroll past slang's default limit of 4000.
set slang_args [list -D SYNTHESIS --top $top_module --ignore-assertions --unroll-limit=200000]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}

if {[info exists ::env(FAIL_LANES)] && $::env(FAIL_LANES) ne "" && $top_module eq "mre_bank"} {
  lappend slang_args -G FAIL_LANES=$::env(FAIL_LANES)
}

# The package comes first, because every other file imports it.
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] eq "mre_pkg.sv"} {
    set sources [linsert $sources 0 $file]
  } else {
    lappend sources $file
  }
}

# KEPT MODULES
# A kept module keeps its cells under its instance name and its ports as nets, so a later ECO can find
# the logic it changes. Slang flattens what it elaborates, so a kept module is read first on its own,
# and the level's elaboration then takes it as a module already in the design.
if {![info exists keep_modules]} {
  set keep_modules {}
}
foreach module $keep_modules {
  set file [lsearch -inline -glob $sources */$module.sv]
  set sources [lsearch -all -inline -not -exact $sources $file]
  read_slang -D SYNTHESIS --top $module --ignore-assertions [lindex $sources 0] $file
}

read_slang {*}$slang_args {*}$sources
hierarchy -check -top $top_module
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# ARRAY WORDS
# Generic synthesis merges the elements of a small array into one wide word named after element 0,
# and the RTL comparison cannot pair that word with the elements. A level that sets
# map_arrays_first maps its arrays to flops here, without widening, so each element keeps its name.
if {[info exists map_arrays_first] && $map_arrays_first} {
  yosys proc
  flatten
  memory -nowiden
}

# GENERIC SYNTHESIS
synth -flatten -top $top_module -noabc
opt -purge

# FLOP MAPPING
# Registers take the name of the wire they drive, so chains, reports and the ECO can find them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Scan flops come only from the scan swap after placement.
set dont_use {}
foreach cell [concat $dont_use_cells SDF*] {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC MAPPING
set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}

# A level may give ABC a delay target and a script of its own (see flow/mre_repacker.tcl).
set period_ps 1041.6
if {[info exists synth_abc_delay]} {
  set period_ps $synth_abc_delay
}
set abc_script {}
if {[info exists synth_abc_script]} {
  set abc_script [list -script $synth_abc_script]
}
abc -D $period_ps {*}$abc_libs {*}$dont_use {*}$abc_script
opt_clean -purge

# CLEAN-UP
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# REPORTS
set out $::env(OUTPUT)
set report [regsub {\.v(\.tmp)?$} $out {}]
set stat_libs {}
foreach lib $map_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report.stat.txt stat {*}$stat_libs
tee -o $report.check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out

# OpenROAD's Verilog reader rejects parameters on an instance of a black box, and the hardened
# partitions take none, so the parameter blocks that Yosys writes on them are removed.
if {[llength $synth_blackboxes] > 0} {
  set handle [open $out]
  set netlist [read $handle]
  close $handle
  foreach module $synth_blackboxes {
    set pattern [format {\n(  %s) #\(\n(?:\s+\.\w+\(\S+\),?\n)+\s*\)} $module]
    regsub -all $pattern $netlist "\n\\1" netlist
  }
  set handle [open $out w]
  puts -nonewline $handle $netlist
  close $handle
}
