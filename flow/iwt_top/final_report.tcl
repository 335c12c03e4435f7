# ---------------------------------------------------------------------------
# final_report.tcl : supply-mesh layer resistance for the final report
# ---------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the flow's drop analysis
# stops on the top's mesh there (PSM-0021). The values are the extraction
# rules' for those layers.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
