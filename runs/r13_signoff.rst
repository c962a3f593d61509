r13_signoff: whole sign-off runs of both routed levels
======================================================

The whole sign-off run of ``bpr_top`` started at 23:58 UTC on the routed
layout of this run (``signoff run signoff/bpr_top.toml``, default output
folder), after the column's own whole run had ended.
It is the only whole sign-off run on the machine until it ends.
