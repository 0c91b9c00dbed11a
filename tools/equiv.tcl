# ============================================================================
# equiv.tcl : eqcheck of a layout netlist against the RTL
# ============================================================================
#
# Usage: tclsh tools/equiv.tcl RTL_FILES..  (from the project root, with OUT,
# THREADS, EQUIV_DIR, EQUIV_STAGES, EQUIV_CLOCKS, EQUIV_CONSTANTS,
# REMOVED_PORTS and EQUIV_BUDGET in the environment)

source flow/settings.tcl

set rtl_files $argv
if {![llength $rtl_files]} {
  error "equiv.tcl: no RTL files given"
}

# eqcheck refuses a path through a symbolic link, so make passes real paths
set work_dir $::env(EQUIV_DIR)
set stages   $::env(EQUIV_STAGES)
foreach path [list $work_dir $stages] {
  if {![file isdirectory $path] || [file normalize $path] ne $path} {
    error "equiv.tcl: $path is not a real folder"
  }
}
file mkdir [file join $work_dir in]

set libraries [lmap lib $slow_libs {file normalize $lib}]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set options {}
foreach lib $libraries {
  lappend options --lib $lib
}
foreach port $::env(REMOVED_PORTS) {
  lappend options --remove-port $port
}
exec gatesyn ref --top $design_top {*}$options --threads $threads \
  -o [file join $work_dir in reference.v] \
  --findings [file join $work_dir in reference.findings] \
  {*}$rtl_files >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

proc quoted {words} {
  return [join [lmap word $words {string cat ' $word '}] ", "]
}

set constants {}
foreach pair $::env(EQUIV_CONSTANTS) {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}

set handle [open tools/equiv.yaml]
set template [read $handle]
close $handle

set job [string map [list \
  @TOP@       $design_top \
  @LIBERTY@   [quoted $libraries] \
  @CLOCKS@    [quoted $::env(EQUIV_CLOCKS)] \
  @CONSTANTS@ [join $constants ", "] \
  @STAGES@    $stages \
  @THREADS@   $threads \
  @BUDGET@    $::env(EQUIV_BUDGET)] $template]

set handle [open [file join $work_dir job.yaml] w]
puts -nonewline $handle $job
close $handle

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Exit 1 is a difference and 2 no answer within the budget. Only 0 passes.
cd $work_dir
file delete report.json eqcheck.log
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  set code [lindex [dict get $options -errorcode] end]
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    puts stderr "equiv.tcl: eqcheck did not run: $message"
    exit 5
  }
  puts "equivalence check failed: eqcheck exit $code, see [file join $work_dir eqcheck.log]"
  exit $code
}
puts "equivalence check passed"
