# Release 1.1's top in release 1.3's power window: the released configuration with the window of the specification's
# acquisition scenario (Release 1.3, Power scenario), and each column counted with its own run in the same window.
# Run with --only power, after signoff/window/bpr_acc_col.toml.
include = "signoff/bpr_top_eco.toml"

# The released configuration counts each column with the column's released run over the whole workload run
# (4.178 mW), and a configuration can't name another report for it. macro_mw gives the column's run in this window
# instead (6.5227 mW); the power breakdown fails when its units miss the total, as they do when the two differ.
[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 140000.0
to_ns = 216800.0
macro_mw.bpr_acc_col = 6.5227
