# ============================================================================
# induct.tcl : k-induction of a mutant against the RTL with SymbiYosys
# ============================================================================
#
# Sourced by prove.tcl once the mutated copy and the wrapper are written.

lassign $hints_file checker_file
set checker_module [file rootname [file tail $checker_file]]
set checker_params [lmap setting [lrange $hints_file 1 end] {
  lassign [split $setting =] key value
  string cat .$key ($value)
}]
set induction_depth 10

# ----------------------------------------------------------------------------
# Flat copies
# ----------------------------------------------------------------------------

# Every register becomes a port, so that the miter can couple and compare
# the two copies register by register
set icg_model [file join $proof_tools icg_model.sv]
proc flat_copy {files copy} {
  global icg_model pair_top input_dir
  set script [file join $input_dir $copy.ys]
  set handle [open $script w]
  puts $handle "read_slang $icg_model [join $files] --top $pair_top
hierarchy -top $pair_top
proc
flatten
opt_clean
expose -dff
hierarchy -top $pair_top
rename $pair_top pair_$copy
tee -q -o [file join $input_dir $copy.ports] portlist
write_rtlil [file join $input_dir $copy.il]"
  close $handle
  if {[catch {exec yosys -m slang -q -l [file join $input_dir $copy.yosys.log] -s $script} message]} {
    fail "flat copy $copy: $message"
  }
  set handle [open [file join $input_dir $copy.ports]]
  set ports {}
  foreach row [split [read $handle] \n] {
    if {[regexp {^(input|output) \[(\d+):(\d+)\] (\S+)$} $row - direction high low port]} {
      lappend ports [list $direction [expr {$high - $low + 1}] $port]
    }
  }
  close $handle
  return $ports
}

set original_ports [flat_copy [concat $rtl_files [list $pair_file]] original]
set mutant_ports [flat_copy [concat $mutant_files [list $pair_file]] mutant]
if {$original_ports ne $mutant_ports} {
  fail "the two copies have different registers"
}

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------

# Registers of copy a that the invariant reads
set watched {
  active      u_scanner.active
  busy        u_scanner.busy
  draining    u_scanner.draining
  pick_valid  u_scanner.pick_valid
  pick_pos    u_scanner.pick_pos
  look_valid  u_scanner.look_valid
  look_group  u_scanner.look_group
  search_mask u_scanner.search_mask
  summary     u_bitmap.summary
}
set summary_port u_bitmap.summary

set declarations {}
set connections {}
set initial_rules {}
set rules {}
set index 0
foreach port $original_ports {
  lassign $port direction width port_name
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "input"} {
    if {$port_name ni {clk scan_en}} {
      lappend declarations "  input  logic $range$port_name;"
    }
    lappend connections [list $port_name [expr {$port_name eq "scan_en" ? "1'b0" : $port_name}]]
    continue
  }
  set net signal_$index
  incr index
  lappend declarations "  logic $range$net\_a;" "  logic $range$net\_b;"
  lappend connections [list $port_name $net]
  if {[string first . $port_name] < 0} {
    lappend rules "      assert ($net\_a == $net\_b);"
    continue
  }
  lappend initial_rules "      assume ($net\_a == $net\_b);"
  if {$port_name ne $summary_port} {
    lappend rules "      assert ($net\_a == $net\_b);"
  }
  set register_net($port_name) $net
}

set inputs [lmap port $original_ports {
  lassign $port direction - port_name
  if {$direction ne "input" || $port_name in {clk scan_en}} continue
  set port_name
}]

proc instance {module copy} {
  global connections
  set pins [lmap pair $connections {
    lassign $pair pin net
    if {[string match signal_* $net]} {
      set net $net\_$copy
    }
    string cat "    .\\$pin ($net)"
  }]
  return "  $module u_$copy (\n[join $pins ,\n]\n  );"
}

set checker_pins {}
foreach {pin register} $watched {
  if {![info exists register_net($register)]} {
    fail "no register $register in the flat copy"
  }
  lappend checker_pins "    .a_$pin ($register_net($register)_a)"
}
lappend checker_pins "    .b_summary ($register_net($summary_port)_b)"

set miter_file [file join $input_dir mutant_miter.sv]
set handle [open $miter_file w]
puts $handle "module mutant_miter ([join $inputs {, }]);
[join $declarations \n]

  logic clk = 1'b0;

  always @(\$global_clock)
    clk <= !clk;

[instance pair_original a]

[instance pair_mutant b]

  // Both copies power up alike and take one reset edge
  always @* begin
    if (\$initstate) begin
      assume (!clk);
      assume (core_reset);
[join $initial_rules \n]
    end else begin
[join $rules \n]
    end
  end

  $checker_module #([join $checker_params {, }]) u_check (
[join $checker_pins ,\n]
  );

endmodule"
close $handle

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

set sby_file [file join $work_dir induction.sby]
set handle [open $sby_file w]
puts $handle "\[options\]
mode prove
depth $induction_depth
multiclock on
timeout $::env(PROOF_BUDGET)

\[engines\]
smtbmc yices

\[script\]
read_rtlil original.il
read_rtlil mutant.il
read_verilog -formal -sv $checker_module.sv
read_verilog -formal -sv mutant_miter.sv
prep -top mutant_miter

\[files\]
[file join $input_dir original.il]
[file join $input_dir mutant.il]
[file normalize [file join $proof_tools $checker_file]]
$miter_file"
close $handle

cd $work_dir
set start [clock seconds]
catch {exec sby -f induction.sby >@ stdout 2>@ stderr}
set status_file [file join $work_dir induction status]
if {![file exists $status_file]} {
  fail "sby wrote no status"
}
set handle [open $status_file]
set status [lindex [read $handle] 0]
close $handle
puts "induction: $status in [expr {[clock seconds] - $start}] s, see [file join $work_dir induction logfile.txt]"

# A failed assertion in the base case is a trace from the reset
switch -- $status {
  PASS {
    puts "mutant $name: equivalent to the RTL"
    exit 0
  }
  FAIL {
    puts "mutant $name: not proved, a trace from the reset fails"
    exit 1
  }
  default {
    puts "mutant $name: not proved"
    exit 2
  }
}
