# COUPLING MODEL
# Repairs from the clock tree on see crosstalk as the timing-window model gives it at the factor that the
# layout tool names for sign-off (2). Every other factor is held at its neutral value, so that coupling is
# the only change from the tables, and virtual clocks keep the latency that the SDC gives them. The model
# is kept in the database, so the stages that write views and final reports turn it off.
if {$::coupling_model eq "on"} {
  set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1
  align_virtual_clocks -stop
  puts "coupling model: set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -cover 1"
} else {
  set_signoff_aim -off
  puts "coupling model: off"
}
