# hold buffers on the worst setup paths, one path to each endpoint, at SS on extracted parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set prefix $::env(HOLD_PREFIX)
set path_count $::env(HOLD_PATH_COUNT)
if {[llength [get_cells -quiet ${prefix}*]] == 0} {
  utl::error FLW 120 "no instance named ${prefix}*, so hold buffers can't be told"
}

# parasitics of another layout leave every net partly annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 121 "no summary in the parasitic annotation report"
}
if {$partial > 0} {
  utl::error FLW 122 "$partial drivers are partly annotated by $::env(PATHS_SPEF)"
}
set bare_drivers {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match Found* $line]} {
    dict set bare_drivers $line 1
  }
}

set found [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap path $found { list [get_property $path slack] $path }]]
set paths [lmap entry [lrange $ranked 0 [expr {$path_count - 1}]] { lindex $entry 1 }]
if {[llength $paths] < $path_count} {
  utl::error FLW 123 "[llength $paths] setup paths found, $path_count asked for"
}

puts [format "%4s %9s %5s  %-50s %s" rank slack hold endpoint "startpoint, hold buffers"]
set rank 0
set with_hold 0
foreach path $paths {
  incr rank
  set holds {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[dict exists $bare_drivers $name]} {
      utl::error FLW 124 "driver $name on the path to [get_full_name [get_property $path endpoint]] has no parasitics"
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { continue }
    set cell [get_full_name $cell]
    if {[string match ${prefix}* $cell] && [lsearch -exact $holds $cell] < 0} {
      lappend holds $cell
    }
  }
  if {[llength $holds] > 0} {
    incr with_hold
  }
  puts [format "%4d %9.2f %5d  %-50s %s %s" $rank [get_property $path slack] [llength $holds] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] $holds]
}
puts "paths with hold buffers: $with_hold of $path_count"

if {$::env(HOLD_PATHS_MAX) ne "" && $with_hold > $::env(HOLD_PATHS_MAX)} {
  utl::error FLW 125 "$with_hold of the $path_count worst setup paths pass a hold buffer, more than $::env(HOLD_PATHS_MAX)"
}
