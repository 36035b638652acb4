# Input hash of one flow stage
#
# The hash takes what the stage reads: the settings that ORFS gives to its
# stages, the settings that the project and the platform make, the project
# files that those settings name, and the further inputs that the Makefile
# passes. Whatever else is in the environment or on make's command line
# (SIGNOFF_JOBS=3 for the sign-off alone, say) is left out, and so are the
# folders of the build. The project's folder is written as a token, so that a
# clone elsewhere hashes its stages alike.

lassign $argv vars_file stages project_dir work_dir
set extras [lrange $argv 4 end]

# Read the settings as ORFS exports them, one `set env(NAME) "VALUE"` a line.
# Values keep their square brackets (register names such as rdata[8]): only
# variables and backslashes are substituted, as ORFS means them.
set channel [open $vars_file]
set names {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^set env\((\w+)\) "(.*)"$} $line -> name value]} {
    puts stderr "stamp: unparsed line in $vars_file: $line"
    exit 1
  }
  set ::env($name) [subst -nocommands $value]
  lappend names $name
}
close $channel
set names [lsort -unique $names]

# Collect the stage of every ORFS variable
set yaml [open $::env(FLOW_HOME)/scripts/variables.yaml]
set variable ""
set in_stages 0
while {[gets $yaml line] >= 0} {
  if {[regexp {^([A-Z][A-Z0-9_]*):} $line -> name]} {
    set variable $name
    set documented($name) 1
    set in_stages 0
  } elseif {[regexp {^  stages:} $line]} {
    set in_stages 1
  } elseif {$in_stages && [regexp {^    - (.*)$} $line -> stage]} {
    lappend stage_of($variable) [string trim $stage]
  } elseif {![regexp {^    } $line]} {
    set in_stages 0
  }
}
close $yaml

# Names that the project's and the platform's settings set
# A setting that ORFS does not document is the project's or the platform's own,
# and counts in every stage that can read it.
proc settings_names {file} {
  set found {}
  if {[file isfile $file]} {
    set channel [open $file]
    foreach {- name} [regexp -all -inline -line {^\s*export\s+([A-Z][A-Z0-9_]*)} [read $channel]] {
      lappend found $name
    }
    close $channel
  }
  return $found
}
set own {}
foreach file [list $project_dir/flow/common/settings.mk $project_dir/flow/$::env(DESIGN_NAME)/config.mk \
                $::env(DESIGN_CONFIG) $::env(PLATFORM_DIR)/config.mk] {
  lappend own {*}[settings_names $file]
}
foreach name $own {
  set is_own($name) 1
}

# ORFS lists the files of its results folder in RESULTS_*, the settings count
# by value rather than by the file that holds them, and Yosys reads none of the
# settings that only the OpenROAD sessions use, nor the partitions' views that
# the top's settings name under build/.
set ignored {RESULTS_ODB RESULTS_DEF RESULTS_GDS RESULTS_OAS RESULTS_V DESIGN_CONFIG}
set openroad_only {LAYER_PARASITICS_FILE CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES FLOW_SDC}

proc in_stage {name stages} {
  global stage_of documented is_own ignored openroad_only
  if {$name in $ignored || ($stages eq "synth" && $name in $openroad_only)} {
    return 0
  }
  if {[info exists stage_of($name)]} {
    foreach stage $stage_of($name) {
      if {$stage eq "All stages" || $stage in $stages} {
        return 1
      }
    }
    return 0
  }
  # Documented for no stage in particular, or the project's or platform's own
  return [expr {[info exists documented($name)] || [info exists is_own($name)]}]
}

proc token {text} {
  global project_dir
  regsub -all "[string map {. \\.} $project_dir](?=/|\\s|\$)" $text <project> text
  return $text
}

# Hash the stage's own settings and the project files they name
# Settings of later stages are left out, so that changing them keeps the
# earlier results.
set text ""
set files {}
foreach name $names {
  if {![in_stage $name $stages]} {
    continue
  }
  append text [token "$name=$::env($name)"]\n
  foreach word $::env($name) {
    if {[string first $project_dir/ $word] == 0 && [string first $work_dir/ $word] != 0
        && [file isfile $word] && !($stages eq "synth" && [string first $project_dir/build/ $word] == 0)} {
      lappend files $word
    }
  }
}
foreach extra $extras {
  if {[regexp {^[A-Z_]+=} $extra]} {
    append text [token $extra]\n
  } else {
    lappend files $extra
  }
}

foreach file [lsort -unique $files] {
  if {![file isfile $file]} {
    puts stderr "stamp: $file is missing"
    exit 1
  }
  append text [token [exec sha256sum $file]]\n
}

# STAMP_TEXT names a file that gets the hashed text, to show what counts
if {[info exists ::env(STAMP_TEXT)] && $::env(STAMP_TEXT) ne ""} {
  set channel [open $::env(STAMP_TEXT) w]
  puts -nonewline $channel $text
  close $channel
}
puts [lindex [exec sha256sum << $text] 0]
