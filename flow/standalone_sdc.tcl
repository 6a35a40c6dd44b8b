# ============================================================================
# standalone_sdc.tcl   Hand-off constraints that source nothing
# ============================================================================

source [file dirname [info script]]/common.tcl

set mode      $::env(SDC_MODE)
set committed $::env(SDC_FILE)
set written   $::env(STANDALONE_SDC)
set out_dir   [file dirname $written]
set spef      $build_dir/6_final.spef

# ---------------------------------------------------------------- port slacks
# The worst setup and hold slack of every data port at every corner, in ps,
# or "none" where no constrained path reaches it.
proc port_slacks {file} {
  set lines {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      foreach check {max min} {
        set worst none
        foreach end [find_timing_paths $side $port -path_delay $check -scenes $scene] {
          set slack [get_property $end slack]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst ne "none"} {
          set worst [format %.4f $worst]
        }
        lappend lines [join [list $name $scene $check $worst] \t]
      }
    }
  }
  set handle [open $file w]
  puts $handle [join [lsort $lines] \n]
  close $handle
  return [llength $lines]
}

proc read_slacks {file} {
  set table [dict create]
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength [split $line \t]] != 4} {
      error "$file: unparsed line '$line'"
    }
    lassign [split $line \t] name scene check slack
    dict set table [list $name $scene $check] $slack
  }
  close $handle
  return $table
}

# ---------------------------------------------------------------- layout
# The extraction is read ahead of the constraints, so that the reference
# register is chosen on the routed wires, and again after them, because a
# load set after the extraction is timed wrongly until it is read again.
load_stage 6_final $::env(SDC_CORNERS)
set ::clock_tree_built 1
read_spef $spef

if {$::env(SDC_STEP) eq "write"} {
  # -------------------------------------------------------------- committed
  read_timing
  read_spef $spef
  set count [port_slacks $out_dir/$mode.committed.tsv]
  puts "$count port slacks with $committed"

  # -------------------------------------------------------------- write
  # Each driving cell is named without its library, whose name differs
  # from corner to corner. The writer's own stamp line goes, so that the
  # word source stands nowhere in the file.
  write_sdc -digits 4 $written.raw
  set handle [open $written.raw]
  set text [read $handle]
  close $handle
  file delete $written.raw
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  regsub -all -line {^# generated-by: .*\n} $text {} text

  set header [list \
    "# [file tail $written]   Standalone $mode-mode constraints of $::env(TOP)" \
    "# Written from $committed" \
    "# on $build_dir/6_final.odb and its extraction, timed at the corners" \
    "# $::env(SDC_CORNERS). Port delays count from the reference pin, the" \
    "# register whose clock arrives nearest the mean."]
  set handle [open $written w]
  puts $handle [join $header \n]
  puts -nonewline $handle $text
  close $handle
  exit
}

# ---------------------------------------------------------------- read back
# The file is read with every source refused, as where the sign-off
# command is not installed.
source $::env(RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

rename ::source ::standalone_source
proc ::source {args} {
  error "the standalone constraints source [lindex $args end]"
}
set failed [catch {read_sdc $::env(CHECKED_SDC)} message]
rename ::source {}
rename ::standalone_source ::source
if {$failed} {
  error "$::env(CHECKED_SDC) does not read alone: $message"
}
if {[info commands ::at_mean_arrival] ne ""} {
  error "$::env(CHECKED_SDC) defines the sign-off helper's procedures"
}
read_spef $spef
set count [port_slacks $out_dir/$mode.standalone.tsv]

# ---------------------------------------------------------------- compare
set before [read_slacks $out_dir/$mode.committed.tsv]
set after  [read_slacks $out_dir/$mode.standalone.tsv]
set misses {}
set worst_gap 0.0
dict for {key slack} $before {
  if {![dict exists $after $key]} {
    lappend misses "$key: missing"
    continue
  }
  set other [dict get $after $key]
  if {$slack eq "none" || $other eq "none"} {
    if {$slack ne $other} {
      lappend misses "$key: $slack against $other"
    }
    continue
  }
  set gap [expr {abs($slack - $other)}]
  set worst_gap [expr {max($worst_gap, $gap)}]
  if {$gap > 0.1} {
    lappend misses "$key: $slack against $other ps"
  }
}
foreach key [dict keys $after] {
  if {![dict exists $before $key]} {
    lappend misses "$key: only with the standalone constraints"
  }
}

# Eight samples spread over the ports, for the log.
set keys [lsort [dict keys $before]]
set stride [expr {max(1, [llength $keys] / 8)}]
for {set index 0} {$index < [llength $keys]} {incr index $stride} {
  set key [lindex $keys $index]
  puts [format "%-40s %-8s committed %10s  standalone %10s" [lindex $key 0] [lrange $key 1 2] \
    [dict get $before $key] [dict get $after $key]]
}
puts [format "%d port slacks compared, largest difference %.4f ps, %d over 0.1 ps" \
  [dict size $before] $worst_gap [llength $misses]]
if {[llength $misses] > 0} {
  puts [join [lrange $misses 0 19] \n]
  error "$::env(CHECKED_SDC) times [llength $misses] port slacks apart from $committed"
}
