# ROUTED CLOCK BALANCE
# The placement's estimate misses the routed clock wires by up to 130 ps inside a group and
# 100 ps between groups, so leaves and groups are balanced again on the extracted parasitics,
# ahead of the timing repair. The pads' own nets stay unannotated until the next extraction,
# which is close to their routed load.
source flow/top_clock_balance.tcl
find_clock_groups
set pad_count 0
report_groups routed
for {set round 0} {$round < 3 && [balance_leaves [dict keys $groups]]} {incr round} {
}
report_groups leaves
for {set round 0} {$round < 4 && [balance_groups]} {incr round} {
}
puts "$pad_count pad buffers on the routed database"
report_groups balanced

# A pad or hold buffer legalized against a locked neighbour can leave that neighbour's pin with
# no access point for the router (DRT-1231), so the cells placed in this round keep a site free
# on either side.
set_placement_padding -global -left 1 -right 1
