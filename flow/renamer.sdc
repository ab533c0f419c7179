source constraints/func.sdc

# The flow times shift paths at the functional clock, so that they get hold
# repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# The slew repair strings scan_en's 6,000 loads into one long chain, which
# spent a whole period. A fanout limit makes the repair build a tree. At 24
# it also split 1,486 select and enable nets at placement, and the worst
# setup slack there was -27.9 ps; at 64 it split 324 and the slack was
# +17.3 ps for 28 um2 more (run r18). Sign-off sets no fanout limit.
set_max_fanout 64 [current_design]
