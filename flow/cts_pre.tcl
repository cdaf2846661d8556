# clock wires are estimated on M5, where the tree is routed, in place of the platform's average clock layer
set_wire_rc -clock -layer M5

# macro clock pins early
# Each rclk and wclk pin gets a latency of -50 ps, which the tree builder realizes as skew and then removes, so
# that the 50 ps hold time of the macro inputs is met by the earlier clock and not by delay cells.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] -filter "is_clock"]
if {[llength $macro_clock_pins] != 48} {
  utl::error FLW 50 "[llength $macro_clock_pins] macro clock pins found, 48 expected"
}
set_clock_latency -50 $macro_clock_pins
