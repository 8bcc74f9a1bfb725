# ROUTED CLOCK BALANCE
# The placement's estimate misses the routed clock wires by up to 100 ps between groups, so the
# groups are balanced again on the extracted parasitics, ahead of the timing repair, with pads at
# their roots. Leaves are not padded here: a pad that lands at the far end of a routed leaf wire
# leaves that wire unannotated until the next extraction, and such pads put one port register
# 87 ps after the mean of the others and one clock pin at 123 ps of slew.
source flow/top_clock_balance.tcl
find_clock_groups
set pad_count 0
report_groups routed
for {set pass 0} {$pass < 4 && [balance_groups]} {incr pass} {
}
puts "$pad_count pad buffers on the routed database"
report_groups balanced

# A pad or hold buffer legalized against a locked neighbour can leave that neighbour's pin with
# no access point for the router (DRT-1231), so the cells placed in this round keep a site free
# on either side.
set_placement_padding -global -left 1 -right 1
