# ---------------------------------------------------------------------------
# canonicalize.tcl : top memories mapped to flops by element
# ---------------------------------------------------------------------------

yosys memory_collect
yosys memory_map
