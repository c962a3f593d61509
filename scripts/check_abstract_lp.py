#!/usr/bin/env python3
"""Hold a hand-off LEF abstract of release 1.3 to the floorplan, under the release's cell names.

Release 1.3 keeps release 1.1's outline, ports, pin positions and supply strap pitch, so each of its levels takes
the pin edges, spans, layers and core edge of its release 1.1 level. The macro must carry the release's name.
"""

import sys

import check_abstract

RELEASE_LEVELS = {"bpr_top_lp": "bpr_top", "bpr_acc_col_lp": "bpr_acc_col"}

for release_level, base_level in RELEASE_LEVELS.items():
    check_abstract.PIN_RULES[release_level] = check_abstract.PIN_RULES[base_level]
    check_abstract.CORE_X_UM[release_level] = check_abstract.CORE_X_UM[base_level]

if __name__ == "__main__":
    sys.exit(check_abstract.main())
