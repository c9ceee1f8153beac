yosys -import

set level $::env(LEVEL)
set stage synth
set build_root $::env(BUILD_ROOT)
source flow/$level.tcl
source flow/libraries.tcl
source eco/flow/$level\_eco.tcl

set patched_dir $::env(ECO_RTL_DIR)
set output $::env(OUTPUT)
set report [file rootname $output]

# SCOPE OF THE PATCH
# Every other source of the level must be the frozen one, since the ECO changes one module.
set changed {}
foreach file $::env(RTL_FILES) {
  set patched $patched_dir/[file tail $file]
  if {![file exists $patched]} {
    error "eco synth: $patched is missing"
  }
  set handle [open $file]
  set frozen_text [read $handle]
  close $handle
  set handle [open $patched]
  set patched_text [read $handle]
  close $handle
  if {$frozen_text ne $patched_text} {
    lappend changed [file tail $file]
  }
}
if {$changed ne [list $eco_module.sv]} {
  error "eco synth: the patch must change $eco_module.sv alone, and it changes {$changed}"
}

proc read_module {top files name} {
  read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$files
  hierarchy -check -top $top
  yosys proc
  flatten
  opt_clean
  # Only the ports are compared, so the internal names are hidden.
  yosys rename -hide w:* i:* o:* %u %d
  yosys rename $top $name
  design -stash $name
}

set package rtl/mre_pkg.sv
read_module $eco_module [list $package rtl/$eco_module.sv] frozen
read_module $eco_module [list $patched_dir/mre_pkg.sv $patched_dir/$eco_module.sv] patched
read_module $eco_composed_module [list $package rtl/$eco_module.sv $eco_logic_file] composed

# CHANGED OUTPUTS
# Each output bit of the frozen module is compared with the patched one. What is not proved equal
# is a changed bit, and the ECO logic must drive exactly those ports.
proc compare {gold gate status} {
  design -reset
  design -copy-from $gold -as gold $gold
  design -copy-from $gate -as gate $gate
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple
  tee -q -o $status equiv_status
  set handle [open $status]
  set text [read $handle]
  close $handle
  set bits {}
  foreach {line name index bit} [regexp -all -inline -line {Unproven \$equiv \S+ \\(\S+)_gold( \[(\d+)\])? } $text] {
    lappend bits $name [expr {$bit eq "" ? 0 : $bit}]
  }
  if {![regexp {Found (\d+) \$equiv cells} $text -> total] || $total == 0} {
    error "eco synth: no outputs were compared in $status"
  }
  return $bits
}

set changed_bits [compare frozen patched $report.changed.txt]
if {[llength $changed_bits] == 0} {
  error "eco synth: the patched $eco_module has the frozen function"
}
set changed_ports [lsort -unique [dict keys $changed_bits]]
yosys log "ECO [expr {[llength $changed_bits] / 2}] output bits change, on ports $changed_ports"

# PROOF OF THE ECO LOGIC
# The frozen module with the ECO logic on its outputs must equal the patched module at every port.
set unproven [compare composed patched $report.proof.txt]
if {[llength $unproven] > 0} {
  error "eco synth: the ECO logic differs from the patched $eco_module at [expr {[llength $unproven] / 2}] output bits, see $report.proof.txt"
}
yosys log "ECO the frozen $eco_module with $eco_logic_module equals the patched one"

# ECO LOGIC MAPPING
# Mapping follows the level's synthesis: slow RVT cells, the same cells left out and the same
# delay target.
design -reset
set map_libs [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang -D SYNTHESIS --top $eco_logic_module --ignore-assertions $package $eco_logic_file
hierarchy -check -top $eco_logic_module

set outputs {}
tee -q -o $report.ports.txt select -list o:*
set handle [open $report.ports.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\S+/(\S+)$} [string trim $line] -> port]} {
    lappend outputs $port
  }
}
close $handle
if {[lsort $outputs] ne $changed_ports} {
  error "eco synth: $eco_logic_module drives {[lsort $outputs]}, and the changed ports are {$changed_ports}"
}

synth -flatten -top $eco_logic_module -noabc
opt -purge

set dont_use {}
foreach cell [concat $dont_use_cells SDF*] {
  lappend dont_use -dont_use $cell
}
set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
set period_ps 1041.6
abc -D $period_ps {*}$abc_libs {*}$dont_use
opt_clean -purge

setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
yosys rename -enumerate

# REPORTS
set stat_libs {}
foreach lib $map_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report.stat.txt stat {*}$stat_libs
tee -o $report.check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $report.v
write_json $output.tmp
file rename -force $output.tmp $output
