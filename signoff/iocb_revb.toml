# Revision B of the top: a change in the metal layers alone, made on the
# spare cells of release 1.1's layout. The partition is revision A's.
include = ["signoff/iocb.limits.toml", "signoff/iocb_top.toml"]
design = "designs/iocb_revb.json"

[files]
synth = "build/iocb_revb/synth/synth.v"
def = "build/iocb_revb/12_final.def"
gds = "build/iocb_revb/12_final.gds"

# Revision A's final layout is the start. The patch moves no cell and adds
# none: it connects spare cells and reroutes only its own nets, on M1 to M5
# and V1 to V4.
[frozen]
start = "build/iocb/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "revision B is a change in the metal layers alone, on the spare cells of release 1.1"

# RETRIED into pclk
[[crossing]]
scheme = "synchroniser"
from = ["spare_chi_27_9_dffhqnx1"]
reason = "RETRIED, one sticky bit on the ungated clk_core, into pclk through the spare flops spare_regs_38 and spare_regs_56 (two stages)"
