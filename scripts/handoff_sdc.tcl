# Hand-off constraints

source [file join [file dirname [info script]] handoff_session.tcl]

namespace eval handoff_sdc {
  variable repository [file normalize [file join [file dirname [info script]] ..]]
  variable items {}
  variable references {}
  variable explained 0
}

# Split a script into comment lines, blank lines and whole commands
proc handoff_sdc::chunks {text} {
  set found {}
  set command ""
  foreach line [split $text \n] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        lappend found [list blank "" "" ""]
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend found [list comment $line "" ""]
        continue
      }
      set command $line
    } else {
      append command \n $line
    }
    if {[info complete "$command\n"]} {
      lappend found [list command $command "" ""]
      set command ""
    }
  }
  if {$command ne ""} {
    error "incomplete command: [lindex [split $command \n] 0]"
  }
  return $found
}

# Take the indentation of a branch off its lines
proc handoff_sdc::dedent {text} {
  set lines [split [string trim $text \n] \n]
  set margin 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    set margin [expr {min($margin, [string length $lead])}]
  }
  return [join [lmap line $lines {string range $line $margin end}] \n]
}

# Find the file that a source command names, as seen from the file that holds it
proc handoff_sdc::resolve_path {argument path} {
  set saved [info script]
  info script $path
  set failed [catch {uplevel #0 [list subst $argument]} target]
  info script $saved
  if {$failed} {
    error "cannot resolve 'source $argument' in $path: $target"
  }
  return [file normalize $target]
}

# Write a reference that the repository's constraints took from the mean clock arrival
proc handoff_sdc::reference {variable clock} {
  variable references
  variable items
  variable explained
  if {![dict exists $references $variable]} {
    error "the constraints left no reference pin in $variable; is the clock tree built?"
  }
  set words [dict get $references $variable]
  if {[lindex $words 1] ne $clock} {
    error "$variable refers to [lindex $words 1], not to $clock"
  }
  set pin [get_full_name [lindex $words 3]]
  puts "handoff_sdc: $clock budgets count from $pin"
  if {!$explained} {
    foreach line {
      "# The reference pins are the register clock pins nearest the mean clock arrival of the"
      "# routed block, found with the slow and fast corners loaded together."
    } {
      lappend items [list comment $line "" ""]
    }
    set explained 1
  }
  return "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
}

# Drop the comments just above a command that the mode leaves out
proc handoff_sdc::drop_comments {} {
  variable items
  while {[llength $items] && [lindex $items end 0] eq "comment"} {
    set items [lrange $items 0 end-1]
  }
}

# Keep the branch of an if command that the mode takes, or nothing
proc handoff_sdc::take_branch {command path} {
  if {[catch {lrange $command 1 end} rest]} {
    error "cannot split the if command in $path: [lindex [split $command \n] 0]"
  }
  while {[llength $rest]} {
    set rest [lassign $rest condition body]
    if {[uplevel #0 [list expr $condition]]} {
      expand [dedent $body] $path 0
      return
    }
    switch -- [lindex $rest 0] {
      elseif {
        set rest [lrange $rest 1 end]
      }
      else {
        expand [dedent [lindex $rest 1]] $path 0
        return
      }
      "" {
      }
      default {
        error "unexpected words in an if command of $path: $rest"
      }
    }
  }
  drop_comments
}

# Copy a constraint file, with the files that it sources copied in
# Variables are set as the file runs, so that each condition sees the values of the routed block in this mode.
proc handoff_sdc::expand {text path whole_file} {
  variable items
  variable repository
  set first $whole_file
  foreach chunk [chunks $text] {
    lassign $chunk kind body
    if {$first} {
      set first 0
      if {$kind eq "comment"} continue
    }
    if {$kind ne "command"} {
      lappend items $chunk
      continue
    }
    set command [string trim $body]
    if {[regexp {^source\s+(.+)$} $command -> argument]} {
      set target [resolve_path $argument $path]
      if {[string first $repository/ $target] == 0} {
        set file [open $target]
        set inner [read $file]
        close $file
        expand $inner $target 1
      }
      continue
    }
    if {[regexp {^set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]$} $command -> variable clock]} {
      set resolved [reference $variable $clock]
      uplevel #0 $resolved
      lappend items [list command $resolved set $variable]
      continue
    }
    if {[regexp {^if\s} $command]} {
      take_branch $command $path
    } elseif {[regexp {^set\s+(\S+)\s} $command -> variable]} {
      uplevel #0 $command
      lappend items [list command $body set $variable]
    } elseif {[regexp {^unset\s+(\S+)$} $command -> variable]} {
      lappend items [list command $body unset $variable]
    } else {
      lappend items [list command $body "" ""]
    }
  }
}

# Drop the variables that nothing reads any more, and the comments left without a command
proc handoff_sdc::prune {} {
  variable items
  set changed 1
  while {$changed} {
    set changed 0
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind body role variable
      if {$role eq "set"} {
        set pattern [string cat {\$(::)?\{?} $variable {\M}]
        set read 0
        foreach other [lreplace $items $index $index] {
          if {[lindex $other 0] eq "command" && [regexp $pattern [lindex $other 1]]} {
            set read 1
            break
          }
        }
      } elseif {$role eq "unset"} {
        set read [expr {[llength [lsearch -all -exact -index 3 $items $variable]] > 1}]
      } else {
        continue
      }
      if {!$read} {
        set items [lreplace $items $index $index]
        set changed 1
        break
      }
    }
  }

  # Drop paragraphs of comments alone, and repeated blank lines
  set kept {}
  set paragraph {}
  foreach item [concat $items [list [list blank "" "" ""]]] {
    if {[lindex $item 0] ne "blank"} {
      lappend paragraph $item
      continue
    }
    if {[lsearch -exact -index 0 $paragraph command] >= 0} {
      lappend kept {*}$paragraph [list blank "" "" ""]
    }
    set paragraph {}
  }
  set items [lrange $kept 0 end-1]
}

# Read the repository's constraints as the routed block sees them
set mode $::env(HANDOFF_MODE)
set revision $::env(HANDOFF_REVISION)
set source_sdc [file normalize $::env(HANDOFF_SOURCE_SDC)]
set output_sdc $::env(HANDOFF_SDC)
set source_name [string range $source_sdc [string length $handoff_sdc::repository/] end]
puts "handoff_sdc: reading $source_name, mode $mode, $revision revision"
set ::clock_tree_built 1
source $source_sdc

# Note the references that the mean clock arrival gave
foreach variable [info globals] {
  if {[catch {llength [set ::$variable]} count] || $count != 4} continue
  if {[lindex [set ::$variable] 0] eq "-clock" && [lindex [set ::$variable] 2] eq "-reference_pin"} {
    dict set handoff_sdc::references $variable [set ::$variable]
  }
}

# Copy the constraints with the mode's branches taken
set file [open $source_sdc]
set text [read $file]
close $file
handoff_sdc::expand $text $source_sdc 1
handoff_sdc::prune

# Write the file
set titles [dict create func "function mode" shift "scan shift mode"]
set revisions [dict create base "base revision" eco "ECO revision" base_metal "metal-only revision of the base" \
  eco_metal "metal-only revision of the ECO revision" grade_metal "metal-only revision of the 160 MHz grade"]
set revision_title [dict get $revisions $revision]
if {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) eq "160" && $revision eq "base"} {
  set revision_title "160 MHz grade"
}
if {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) eq "compact" && $revision eq "base"} {
  set revision_title "compact derivative"
}
if {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) eq "w128" && $revision eq "base"} {
  set revision_title "deeper-memory derivative"
}
set lines [list \
  "# Scan integrator constraints, [dict get $titles $mode], $revision_title" \
  "# Generated by scripts/handoff_sdc.tcl from $source_name for the routed database. Do not edit." ""]
foreach item $handoff_sdc::items {
  lappend lines [lindex $item 1]
}
set written [join $lines \n]
set pattern {^.*(at_mean_arrival|clock_tree_built|constraint_mode|info script|^\s*source\s).*$}
set leftover [regexp -all -inline -line $pattern $written]
if {[llength $leftover]} {
  error "the hand-off constraints still depend on the repository: [lindex $leftover 0]"
}
set file [open $output_sdc w]
puts $file $written
close $file
puts "handoff_sdc: wrote $output_sdc, [llength $lines] lines"
