# FUNCTIONAL ECO
# Release 1.1's layout against release 1.0.1's (build/evr/eco, rebuilt from its RTL). Logic, netlist and
# placement are not kept here: the function changed, the patch removed cells, and the timing round after it
# sized released cells and moved those that no longer fit. The patch step alone, which fixes every
# released cell, is held to the placement of release 1.0.1 by make check-feco-placement.
[frozen]
start = "build/evr/eco/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1 is release 1.0.1's routed layout with a functional ECO; ports, pins, outline and the clock tree stay, and the equivalence check proves the new logic against the resynthesised RTL"
