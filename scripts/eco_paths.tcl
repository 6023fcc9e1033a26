proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "eco_paths: FAIL $message"
  exit 1
}

set kit build/kit/asap7
set database [setting ECO_DB]
set spef [setting ECO_SPEF]
set nets_file [setting ECO_NETS]
set corner [setting CORNER slow]
foreach file [list $database $spef $nets_file] {
  if {$file eq "" || ![file isfile $file]} { fail "input '$file' is missing (ECO_DB, ECO_SPEF, ECO_NETS)" }
}
set stem [dict get {slow SS fast FF} $corner]

source scripts/one_corner.tcl

# CHANGED PATHS
# Every register-to-register path through a net that the ECO touched, setup at the slow
# corner and hold at both. Port paths are left to sign-off, whose budgets count from the mean
# clock arrival, which this plain SDC does not give.
# (With -from and -to sets of every register, path search crashed in this STA.)
proc register_path {paths} {
  foreach path $paths {
    if {![[get_property $path startpoint] is_top_level_port] && ![[get_property $path endpoint] is_top_level_port]} {
      return $path
    }
  }
  return ""
}
# The stage's list has a header line and the net name in the first column
set input [open $nets_file]
set names {}
foreach line [split [read $input] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend names [lindex [split $line "\t"] 0]
}
close $input
if {![llength $names]} { fail "$nets_file lists no net" }

set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set failures 0
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} { set net [get_nets -quiet [string map {\\ {}} $name]] }
  if {$net eq ""} { fail "net $name is not in [file tail $database]" }
  foreach delay $checks {
    set label [expr {$delay eq "max" ? "setup" : "hold"}]
    set path [register_path [find_timing_paths -through $net -path_delay $delay -sort_by_slack \
      -group_path_count 200 -endpoint_path_count 1]]
    if {$path eq ""} {
      puts [format "eco_paths: ok   %s %-5s %-40s no timed register path" $corner $label $name]
      continue
    }
    set slack [expr {[get_property $path slack] * 1.0}]
    set line [format "%s %-5s %-40s %7.1f ps to %s" $corner $label $name $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      puts "eco_paths: FAIL $line"
      incr failures
    } else {
      puts "eco_paths: ok   $line"
    }
  }
}

if {$failures} {
  puts "eco_paths: $failures failures"
  exit 1
}
puts "eco_paths: passed"
