# ============================================================================
# prove.tcl : eqcheck proof that a mutant equals the RTL
# ============================================================================
#
# Usage: tclsh tools/mutant_proofs/prove.tcl NAME RTL_FILES..  (from the
# project root, with OUT, THREADS, PROOF_DIR and PROOF_BUDGET in the
# environment; NAME is a row of tools/mutant_proofs/mutants.txt)

source flow/settings.tcl

# Exit 1 is kept for a difference, which mutant_proof_cases asks for
proc fail {message} {
  puts stderr "prove.tcl: $message"
  exit 5
}

set proof_tools [file dirname [file normalize [info script]]]
set rtl_files [lassign $argv name]
if {$name eq "" || ![llength $rtl_files]} {
  fail "give a mutant name and the RTL files"
}

# ----------------------------------------------------------------------------
# Mutation
# ----------------------------------------------------------------------------

set mutation {}
set handle [open [file join $proof_tools mutants.txt]]
foreach row [split [read $handle] \n] {
  if {[string match #* [string trim $row]] || [string trim $row] eq ""} {
    continue
  }
  if {[lindex $row 0] eq $name} {
    set mutation $row
  }
}
close $handle
if {![llength $mutation]} {
  fail "no mutant $name in mutants.txt"
}
lassign $mutation - mutated_file line_number original replacement hints_file

# The RTL folder is that of the top among the files given, so that a patched
# copy under the build folder is proved as the checkout is
set top_index [lsearch -exact [lmap path $rtl_files {file tail $path}] $design_top.sv]
if {$top_index < 0} {
  fail "$design_top.sv is not among the RTL files"
}
set rtl_dir [file dirname [lindex $rtl_files $top_index]]
set mutated_file [file join $rtl_dir [file tail $mutated_file]]

# eqcheck refuses a path through a symbolic link and inputs in its own folder
set work_dir [file join $::env(PROOF_DIR) $name]
if {[file normalize $::env(PROOF_DIR)] ne $::env(PROOF_DIR)} {
  fail "$::env(PROOF_DIR) is not a real path"
}
set input_dir [file join $work_dir in]
file delete -force $work_dir
file mkdir $input_dir

# The line must hold the text once, so that an edit of the RTL stops the proof
set handle [open $mutated_file]
set lines [split [read $handle] \n]
close $handle
set index [expr {$line_number - 1}]
set text [lindex $lines $index]
if {[llength [regexp -all -inline -indices ***=$original $text]] != 1} {
  fail "$mutated_file line $line_number does not hold '$original' once: $text"
}
set mutated_text [string map [list $original $replacement] $text]
set mutated_copy [file join $input_dir [file tail $mutated_file]]
set handle [open $mutated_copy w]
puts -nonewline $handle [join [lreplace $lines $index $index $mutated_text] \n]
close $handle
puts "mutant $name: $mutated_file:$line_number"
puts "  original: [string trim $text]"
puts "  mutated:  [string trim $mutated_text]"

set mutant_files [lmap path $rtl_files {
  expr {[file normalize $path] eq [file normalize $mutated_file] ? $mutated_copy : $path}
}]
if {$mutant_files eq $rtl_files} {
  fail "$mutated_file is not among the RTL files"
}

# ----------------------------------------------------------------------------
# Bitmap and scanner together
# ----------------------------------------------------------------------------

# Each mutation alone changes an output of its unit (summary or ahead) that
# the other unit never reads in that state, so the two are proved together.
# The wiring is taken from the marked part of the top, and every signal it
# shares with the rest of the design is a free port.
set top_file [file join $rtl_dir $design_top.sv]
set handle [open $top_file]
set top_text [read $handle]
close $handle
if {![regexp {// BEGIN bitmap and scanner\n(.*)\n *// END bitmap and scanner} $top_text - body]} {
  fail "$top_file has no marked bitmap and scanner"
}

set pair_top dbt_scan_pair
set handle [open [file join $input_dir $pair_top.sv] w]
puts $handle "module $pair_top (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            release_req,
  input  logic \[7:0\]      notice_valid,
  input  logic \[7:0\]\[7:0\] notice_line,
  input  logic \[7:0\]      port_busy,
  input  logic            queue_space,
  input  logic            queue_empty,
  input  logic            issue_ok,
  input  logic            outstanding_zero,
  output logic \[7:0\]      check_dirty,
  output logic \[7:0\]      check_issue,
  output logic            issue_valid,
  output logic            reserve,
  output logic \[2:0\]      issue_bank,
  output logic \[7:0\]      issue_line,
  output logic            release_busy,
  output logic            release_pending,
  output logic            release_done,
  output logic            epoch
);
$body
endmodule"
close $handle
set pair_file [file join $input_dir $pair_top.sv]

# ----------------------------------------------------------------------------
# Files of the wrapper
# ----------------------------------------------------------------------------

set libraries [lmap lib $slow_libs {file normalize $lib}]
set lib_options [concat {*}[lmap lib $libraries {list --lib $lib}]]

proc reference {files out} {
  global pair_top lib_options threads
  if {[catch {exec gatesyn ref --top $pair_top {*}$lib_options --threads $threads -o $out \
                 --findings $out.findings {*}$files >@ stdout 2>@ stderr} message]} {
    fail "reference $out: $message"
  }
  set handle [open $out.findings]
  set findings [read $handle]
  close $handle
  if {[regexp -line {^undriven .*} $findings found]} {
    fail "$out: $found"
  }
  return $findings
}

set findings [reference [concat $rtl_files [list $pair_file]] [file join $input_dir reference.v]]

# A mutant in a file that the wrapper never reads leaves both copies alike,
# and its proof would pass whatever the mutant does. The modules in use come
# from the findings of the original's reference, and a file counts if it
# declares one of them.
set used_modules [lmap {- module} [regexp -all -inline -line {^module (\S+)$} $findings] {set module}]
if {[catch {package require json} message]} {
  fail "no Tcl json package: $message"
}
set declared_dir [file join $input_dir declared]
file mkdir $declared_dir
set wrapper_files {}
foreach path $rtl_files {
  set declared_file [file join $declared_dir [file tail $path].json]
  if {[catch {exec gatesyn ports -o $declared_file $path 2> $declared_file.log}]} {
    fail "no module list of $path, see $declared_file.log"
  }
  set handle [open $declared_file]
  set text [read $handle]
  close $handle
  if {[catch {dict keys [dict get [json::json2dict $text] modules]} declared]} {
    fail "$declared_file holds no module list: $declared"
  }
  foreach module $declared {
    if {$module in $used_modules} {
      lappend wrapper_files [file normalize $path]
      break
    }
  }
}
if {![llength $wrapper_files]} {
  fail "no RTL file declares a module of $pair_top"
}
puts "wrapper $pair_top reads [join [lmap path $wrapper_files {file tail $path}] {, }]"
if {[file normalize $mutated_file] ni $wrapper_files} {
  fail "mutant in $mutated_file, which the proof's wrapper does not contain"
}

# A SystemVerilog proof file asks for k-induction instead of eqcheck
if {[file extension [lindex $hints_file 0]] eq ".sv"} {
  source [file join $proof_tools induct.tcl]
}

# ----------------------------------------------------------------------------
# Reference, mutant netlist and hints
# ----------------------------------------------------------------------------

reference [concat $mutant_files [list $pair_file]] [file join $input_dir mutant_reference.v]

# Registers keep their names and polarity, which the hints rely on
if {[catch {exec gatesyn --top $pair_top {*}$lib_options --threads $threads --registers keep \
               --same-polarity --stages [file join $input_dir stages] -o [file join $input_dir mutant.v] \
               {*}$mutant_files $pair_file >@ stdout 2>@ stderr} message]} {
  fail "synthesis of the mutant: $message"
}

# @QN:name@ stands for the net on the inverted output of register name
set handle [open [file join $input_dir mutant.v]]
set netlist [read $handle]
close $handle
set handle [open [file join $proof_tools $hints_file]]
set hints [read $handle]
close $handle
foreach {field register} [regexp -all -inline {@QN:([^@]+)@} $hints] {
  set pattern [string cat {\\} [string map [list . {\.} \[ {\[} \] {\]}] $register] \
    {\$\S*\s+\(\s*\.QN\(\s*([^\s)]+)}]
  if {![regexp $pattern $netlist - net]} {
    fail "no register $register in the mutant netlist"
  }
  set hints [string map [list $field $net] $hints]
}
set handle [open [file join $input_dir hints.lec] w]
puts -nonewline $handle $hints
close $handle

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set handle [open [file join $proof_tools job.yaml]]
set template [read $handle]
close $handle

proc quoted {words} {
  return [join [lmap word $words {string cat ' $word '}] ", "]
}

# Exit 1 is a difference and 2 no answer within the budget. Only 0 passes.
proc check {step golden claim hints} {
  global work_dir template pair_top libraries threads
  set job [string map [list \
    @GOLDEN@    $golden \
    @TOP@       $pair_top \
    @LIBERTY@   [quoted $libraries] \
    @CLAIM@     $claim \
    @HINTS@     [quoted $hints] \
    @THREADS@   $threads \
    @BUDGET@    $::env(PROOF_BUDGET) \
    @STEP@      $step] $template]
  set handle [open [file join $work_dir $step.yaml] w]
  puts -nonewline $handle $job
  close $handle

  set start [clock seconds]
  set code 0
  if {[catch {exec eqcheck --config $step.yaml >@ stdout 2>@ stderr} message options]} {
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
      fail "eqcheck did not run: $message"
    }
    set code [lindex [dict get $options -errorcode] end]
  }
  set results {0 equivalent 1 different 2 undecided}
  set result [expr {[dict exists $results $code] ? [dict get $results $code] : "refused (exit $code)"}]
  puts "$step: $result in [expr {[clock seconds] - $start}] s, see [file join $work_dir $step.log]"
  return $code
}

cd $work_dir

# Both designs start from one reset tick, and a register that the reset
# leaves unset powers up alike in both
set claim "mode: reset\nreset: {core_reset: 1}\nreset_cycles: 1\nunset_registers: coupled"

# The mutant's netlist against its own RTL, then against the original RTL
if {[check synthesis in/mutant_reference.v $claim [list in/stages]] != 0} {
  fail "the netlist of the mutant is not proved equal to its RTL"
}
set code [check proof in/reference.v $claim [list in/stages in/hints.lec]]

if {$code == 0} {
  puts "mutant $name: equivalent to the RTL"
} else {
  puts "mutant $name: not proved"
}
exit $code
