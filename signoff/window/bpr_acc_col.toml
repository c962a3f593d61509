# Release 1.1's column in release 1.3's power window: the released configuration with the window of the
# specification's acquisition scenario (Release 1.3, Power scenario) and nothing else. Run with --only power.
include = "signoff/bpr_acc_col.toml"

[power]
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 140000.0
to_ns = 216800.0
