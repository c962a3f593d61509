#!/usr/bin/env python3
"""Hold a hand-off LEF abstract of release 1.4 or 1.4.1 to the floorplan, under the release's cell names.

Both releases keep release 1.1's outline, ports, pin positions and supply strap pitch (sign-off's frozen check), so
each top takes the pin edges, spans, layers and core edge of release 1.1's top. Their column is release 1.3's,
bpr_acc_col_lp, with release 1.3's rules. The macro must carry the release's name.
"""

import sys

import check_abstract
import check_abstract_lp

RELEASE_LEVELS = {"bpr_top_sp": "bpr_top", "bpr_top_sp_meco": "bpr_top"}

for release_level, base_level in RELEASE_LEVELS.items():
    check_abstract.PIN_RULES[release_level] = check_abstract.PIN_RULES[base_level]
    check_abstract.CORE_X_UM[release_level] = check_abstract.CORE_X_UM[base_level]

if __name__ == "__main__":
    sys.exit(check_abstract.main())
