# Timing repair with a lower hold-buffer cap, whose end is a warning

# Hold repair can stall on a few endpoints that it does not mend, adding a buffer to each in
# every pass until its cap stops it with RSZ-0060 and fails the step. With the cap at 10% of the
# instances and the error kept as a warning, the flow goes on with what the repair did.
if {[info commands stock_repair_timing_helper] eq ""} {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    if {[catch {stock_repair_timing_helper -max_buffer_percent 10 {*}$args} message]} {
      utl::warn FLW 955 "timing repair stopped: $message"
    }
  }
}
