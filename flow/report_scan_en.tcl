# scan_en of a routed layout in shift mode at one corner, on the parasitics that sign-off extracted from it: the
# scan flops and clock gates whose SE pin it reaches, the latest arrival at an SE pin after the port and the worst
# setup slack there, for the test program's timing of scan_en (times in ps, the libraries' unit)
foreach input [list $::env(SCAN_EN_ODB) $::env(SCAN_EN_SPEF) $::env(SHIFT_SDC)] {
  if {![file exists $input]} {
    utl::error FLW 160 "$input does not exist"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SCAN_EN_ODB)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)

# parasitics of another layout leave drivers partly annotated
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 161 "no summary in the parasitic annotation report"
}
if {$partial > 0} {
  utl::error FLW 162 "$partial drivers are partly annotated by $::env(SCAN_EN_SPEF)"
}

proc plain {name} {
  string map {\\ {}} $name
}

# the net of scan_en, from the port through buffers and inverters to its loads
# SCAN_EN_PASS_CELLS, a pattern of the cell names that pass the net on, serves the report's fault case.
set pass_cells {^(BUF|INV|HB|CKINV)}
if {[info exists ::env(SCAN_EN_PASS_CELLS)] && $::env(SCAN_EN_PASS_CELLS) ne ""} {
  set pass_cells $::env(SCAN_EN_PASS_CELLS)
}
# Each SE pin is a sink: of a scan flop or of a clock gate. Any other load is listed.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 163 "no net on the scan_en port"
}
set queue [list [$port getNet]]
set seen([[$port getNet] getName]) 1
set depth([[$port getNet] getName]) 0
set buffers 0
set sinks {}
set cells {}
set gates 0
set flops 0
set others {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $pass_cells $master]} {
      incr buffers
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![info exists seen([$next getName])]} {
        set seen([$next getName]) 1
        set depth([$next getName]) [expr {$depth([$net getName]) + 1}]
        lappend queue $next
      }
    } elseif {$pin eq "SE" && [string match ICG* $master]} {
      incr gates
      dict set sinks "[plain [$inst getName]]/SE" gate
      dict set cells "[plain [$inst getName]]/SE" $depth([$net getName])
    } elseif {$pin eq "SE" && [string match SDF* $master]} {
      incr flops
      dict set sinks "[plain [$inst getName]]/SE" flop
      dict set cells "[plain [$inst getName]]/SE" $depth([$net getName])
    } else {
      lappend others "[plain [$inst getName]]/$pin ($master)"
    }
  }
}
if {[llength $others]} {
  utl::error FLW 169 "scan_en drives [llength $others] pins that are neither a buffer, an inverter nor an SE pin, for\
    instance [lindex $others 0]"
}
if {$flops == 0 || $gates == 0} {
  utl::error FLW 164 "scan_en reaches $flops scan flop and $gates clock gate SE pins"
}
puts [format "SCAN_EN %s SE pins %d (scan flops %d, clock gates %d), buffers and inverters %d" \
  $corner [dict size $sinks] $flops $gates $buffers]
puts [format "SCAN_EN %s buffers and inverters from the port to an SE pin: %d to %d" $corner \
  [tcl::mathfunc::min {*}[dict values $cells]] [tcl::mathfunc::max {*}[dict values $cells]]]

# every SE pin of a scan flop or clock gate is on the net, or tied to a constant (spare cells)
set tied 0
set missed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} { continue }
  set name "[plain [$inst getName]]/SE"
  if {[dict exists $sinks $name]} { continue }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && [regexp {^(GROUND|POWER)$} [$net getSigType]]} {
    incr tied
    continue
  }
  set drivers [lmap iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] \
    { expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
  if {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]} {
    incr tied
    continue
  }
  lappend missed $name
}
if {[llength $missed]} {
  utl::error FLW 170 "[llength $missed] SE pins are neither on the scan_en net nor tied, for instance [lindex $missed 0]"
}
puts [format "SCAN_EN %s SE pins tied to a constant: %d" $corner $tied]

# worst setup check of each endpoint from scan_en, one line each: endpoint, required, arrival, slack
with_output_to_variable text {
  report_checks -path_delay max -from [get_ports scan_en] -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1
}
set timed {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> end required arrival \
      slack]} {
    dict set timed [plain $end] [list $arrival $slack]
  } elseif {![regexp {^$|^No paths found\.$|^max_delay/setup group \S+$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
    utl::error FLW 165 "unread line of the endpoint report: $line"
  }
}
if {![dict size $timed]} {
  utl::error FLW 168 "no setup check from scan_en"
}
set untimed [lmap pin [dict keys $sinks] { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
if {[llength $untimed]} {
  utl::error FLW 166 "[llength $untimed] SE pins reached by scan_en have no setup check from it, for instance\
    [lindex $untimed 0]"
}

# the start of every path: the port's arrival, the input delay counted from the clock's mean arrival
with_output_to_variable detail { report_checks -path_delay max -from [get_ports scan_en] -format full -digits 1 }
if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+scan_en \(in\)} $detail -> delay start]} {
  utl::error FLW 167 "no arrival at the scan_en port in the worst path"
}
set latest {}
set worst {}
foreach pin [dict keys $sinks] {
  lassign [dict get $timed $pin] arrival slack
  if {$latest eq {} || $arrival > [lindex $latest 1]} { set latest [list $pin $arrival $slack] }
  if {$worst eq {} || $slack < [lindex $worst 2]} { set worst [list $pin $arrival $slack] }
}
puts [format "SCAN_EN %s port arrival %.1f ps" $corner $start]
puts [format "SCAN_EN %s latest SE pin %s (%s, %d cells from the port): %.1f ps after the port, slack %.1f ps" $corner \
  [lindex $latest 0] [dict get $sinks [lindex $latest 0]] [dict get $cells [lindex $latest 0]] \
  [expr {[lindex $latest 1] - $start}] [lindex $latest 2]]
puts [format "SCAN_EN %s worst setup at SE pin %s (%s): %.1f ps after the port, slack %.1f ps" $corner \
  [lindex $worst 0] [dict get $sinks [lindex $worst 0]] [expr {[lindex $worst 1] - $start}] [lindex $worst 2]]
