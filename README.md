# Narwhal-BPR

Narwhal-BPR is the longitudinal bunch-profile reconstructor of a beam-quality
monitor chip on IHP SG13G2.
It takes four 8-bit ADC samples per `sclk` cycle (533 MS/s), inverse-filters
each of the ring's 512 bunch slots with its own five taps, adapts the taps
every turn by sign-sign LMS, adds the filtered bins over windows of 1 to 16
turns in ten SRAMs, forms charge, moments, peak and width per slot, and sends
two-beat records on a 64-bit AXI4-Stream in the `cclk` domain.
It has two levels: `bpr_top` and the accumulator column `bpr_acc_col`,
hardened once and placed four times.
The hand-off is release 1.5.1: release 1.4.1's function with four defects mended, laid out anew. It is not signed
off: its starting utilization is over the floorplan check's band (Open items).

## Releases

| release | levels | what changed | commit | runs | state |
|---|---|---|---|---|---|
| 1.0 | `bpr_top`, `bpr_acc_col` | the design | b4dd331 | r19, r20 | signed off; carries the two defects that release 1.5 mends |
| 1.1 | `bpr_top-eco` (configuration `bpr_top_eco`), `bpr_acc_col` | drop count clear `DROPS_CLR` and `ID` revision 0x02, a functional ECO on release 1.0's routed top | a46b40d | r24, r25 | signed off; carries the two defects that release 1.5 mends |
| 1.2 | `bpr_top_s150`, `bpr_acc_col_s150` | speed grade S150, `sclk` at 6.666 ns (150 MHz), a new layout with release 1.1's outline and pins | 1a51800 | r31, r32 | signed off; carries the two defects that release 1.5 mends |
| 1.2.1 | releases 1.1 and 1.2 | a bench that answers release 1.2's surviving mutants; layouts byte for byte as before | 33b80e5 (bench 5078d9f) | r33, r34 | signed off; carries the two defects that release 1.5 mends |
| 1.3 | `bpr_top_lp`, `bpr_acc_col_lp` | register clock gating of the 133 MHz grade, a new layout with release 1.1's outline and pins | 04e6e77 | r45, r46 | signed off; carries the two defects that release 1.5 mends |
| 1.4 | `bpr_top_sp` with `bpr_acc_col_lp` | release 1.3's top with 32 spare cell clusters in its base layers, logic and pins unchanged | a7aa25b (layout files of 4d2e494) | r47, r48, r51 to r54, r56 | signed off (r56; release bars r54); carries the two defects that release 1.5 mends |
| 1.4.1 | `bpr_top_sp_meco` with `bpr_acc_col_lp` | `STATUS` [6] `addr_error` and `ID` revision 0x03, made in metal and via layers only on release 1.4's routed database | a7aa25b (layout files of 4d2e494) | r49, r51, r53, r55, r56 | signed off (r56; release bars r55); carries the two defects that release 1.5 mends |
| 1.5 | `bpr_top_sp-fix` (configuration `bpr_top_sp_fix`) with `bpr_acc_col_lp` | release 1.4.1's function with the record tag rings and the bank reset, a new top layout with release 1.4's spares, release 1.1's outline and pins; `ID` revision 0x03 as release 1.4.1 | 1a6e21e | r57, r58, r59, r60 | not signed off: starting utilization with spares 54.24%, over the floorplan check's band of 52% to 54% (sign-off PASS r59, release bars PASS r60); carries the two defects that release 1.5.1 mends |
| 1.5.1 | `bpr_top_sp-fix` (configuration `bpr_top_sp_fix`) with `bpr_acc_col_lp` | release 1.5 with tag rings as deep as their delays and the banks' gate enabled from the bank reset's flops, a new top layout | c79006b (layout files of ebc96d6) | r61 to r64 | not signed off: starting utilization 54.58% without spares and 54.90% with them, over the band, both in `signoff/pending` |

The two defects of releases 1.0 to 1.4.1, mended by release 1.5 (the specification's page of releases 1.5 and 1.5.1):
every record of a window whose first turn a resynchronization cuts to 1 to 3 `sclk` cycles carries flags 2 and 3 of
the window before; and `rst_n` falling within about 1.0 ns before or 1.4 ns after the `sclk` edge of a bank write
(slow corner) leaves that tap or accumulator word undefined.
The two defects of release 1.5, mended by release 1.5.1: when a resynchronization cuts a slot after p cycles and the
next follows q cycles later with p + q at most 3, the closing window's last whole slot's record is replaced by a later
window's slot 0; and the banks' clock gate takes the fall of `rst_n` on its enable unsynchronized, so a fall inside
its latch's window can bring a bank edge late while the pins change, leaving that word undefined.
Each release's commit, figures and runs are on the releases page (`doc/releases.rst`).

**State:** release 1.5.1 is not signed off, since the project's floorplan check fails on the top's starting
utilization: 54.58% without spares and 54.90% with them, against the band of 52% to 54%, on release 1.1's kept
outline; both misses stand in `signoff/pending` with their figures (Open items). Everything else passes. One
`make signoff` from a clean checkout of c79006b (run r63, 42 minutes on 8 cores) gives SIGNOFF PASS for
`bpr_acc_col_lp` and `bpr_top_sp-fix` (32 checks, faults 24 of 24, record 19 of 19), passes the top's own checks with
the spare floorplan check OPEN under its row, proves two surviving mutants of the top equal, and fails only on the
two rows of `signoff/pending`. `signoff run --release` passes on `bpr_top_sp-fix` in the same build (run r64: 32
checks, mutants 26 of 30 and 20 of 20, faults 24 of 24). The top's files are the same byte for byte in runs r61 to
r63, and the column's are run r45's; run r62, a clean `make signoff` of 27d26b3 with `SIGNOFF_OPTIONS=--record`,
recorded the top's moved figures. The tests of both defects fail on release 1.5's source and pass on
release 1.5.1's (`make fix-tests-before-1-5`, `make fix-tests`). CI from a fresh clone of bac7237 (HOME empty) passed
in 19 minutes (00:10 to 00:29 UTC on December 26), alone on the machine; later commits change documents only. Release 1.5 (commit 1a6e21e) was not signed off
either: its start with spares, 54.24%, was over the band. Releases 1.0 to 1.4.1 stand as signed off at commit c573a0c
(run r56).

![bpr_top_sp-fix routed, release 1.5.1 (the layout of runs r61 to r64, `make fix-picture`): spare clusters in red](doc/images/bpr_top_sp_fix_routed.png)

![bpr_top_sp_meco routed, release 1.4.1 (commit 4d2e494's mapping, the layout of runs r51 and r56): spare clusters in red, the 40 nets of the change in yellow](doc/images/bpr_top_sp_meco_routed.png)

The RTL is frozen at commit cd52f48, the last change to `rtl/`.
Each later release's RTL change is a patch applied to a copy: release 1.1's in `eco/`, release 1.3's in `lp/`, release
1.4.1's in `meco/`, releases 1.5's and 1.5.1's in `fix/`; the grade S150 and release 1.3 rename the column module in their copies.
From there on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Release 1.5.1: run r61 on the main build (commit ebc96d6's source), sign-off figures of `bpr_top_sp-fix` and `make
fix-checks` on the same build; its column is release 1.3's, signed off again in runs r62 and r63 with its recorded
figures. Run r62, one `make signoff SIGNOFF_OPTIONS=--record` from a clean checkout, gives the same files byte for
byte and records the figures in `runs/signoff.csv`; run r63, one `make signoff` from a clean checkout of c79006b,
gives them again with `record` passing and the own checks' figures equal.

| target | specification | release 1.5.1 (r61) | source |
|---|---|---|---|
| the closing window's whole slots' records when resynchronizations come close together | all, in slot order, with their own labels | all, in 11 of 11 cases (release 1.5: a record lost in 6 of 11) | `resync_records_tb`, `make fix-tests`, `make fix-tests-before-1-5` |
| moves of the banks' gate enable off an `sclk` edge when `rst_n` falls | none | none at 76 phases of the cycle (release 1.5: 76 of 76) | `bank_gate_tb` |
| record flags 2 and 3 of a window whose first turn is cut to 1 to 3 cycles | 0 | 0 in all 512 records, flag 1 in all, after a tap write and after a clipped update (release 1.4.1: flag 3 or 2 in 512 of 512) | `short_first_turn_tb`, `make fix-tests-before` |
| bank pin changes within 1.0 ns before or 1.4 ns after a bank edge when `rst_n` falls | none | none over 175 resets on all ten banks (release 1.4.1: 1,899) | `bank_reset_tb` |
| bank access at an edge while `rst_n` is low, but the first edge after its fall | none | none | sign-off `bench` (the locked bank watch), `bank_clock_tb`, `bank_gate_tb` |
| power in the acquisition window, top with four columns | at most 63.4 mW | 62.578 mW (release 1.5, r58: 61.835 mW) | sign-off `power` |
| power in the acquisition window, one column | at most 5.21 mW | 5.202 mW (release 1.3's column) | sign-off `power` of the column |
| setup slack, every mode, slow / fast | not negative | +1.039 / +0.928 ns | sign-off `slack` |
| hold slack, every mode, slow / fast | not negative | +0.322 / +0.108 ns | sign-off `slack` |
| flat timing, top with four columns | not negative | pass in every mode at slow and fast | `make fix-checks` |
| insertion delay `sclk` / `cclk`, slow | at most 3.0 / 2.7 ns | 2.568 / 2.084 ns | `make fix-checks` (clock report) |
| skew within `sclk` / `cclk`, every mode, slow | at most 0.6 ns | 0.293 / 0.314 ns, over 5,750 and 517 sinks | `make fix-checks` (clock report) |
| clock slew at typical | at most 150 ps | 101.7 ps | sign-off `clocks` |
| static IR drop, top | at most 2% | 0.110% | sign-off `ir` |
| pins and outline against release 1.1 | equal | equal | sign-off `frozen` |
| starting utilization, band 52% to 54% | within the band | 54.58% without spares, 54.90% with them: both listed misses in `signoff/pending` | `make fix-check-floorplan`, `make fix-checks` (`check-floorplan-sp`) |
| spare clusters | at most 0.35 points of the core | 30 clusters, 0.318 points, five within 150 um of the register port | spares stage |
| scan flush of all eight chains | pass | 2,370 bits | `make fix-checks` |
| coverage, lines and branches | 90% | 100% / 100% | sign-off `coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 20 (survivors answered: design review); release bars 26 / 20 (r64) | sign-off `mutants`, `signoff run --release` |
| planted faults | every one caught | 24 of 24, survivor 14's among them (r62, r63; r61: 23 of 23 before it) | sign-off `faults` |
| gate-level simulation, synthesized and routed, four start states | pass | 24 of 24 | sign-off `gatesim` |

Release 1.1: run r24 on commit a46b40d, sign-off figures of `bpr_top-eco` and `bpr_acc_col` and the project's own checks on the ECO'd top.
Grade S150: run r31 on commit 1a51800, sign-off figures of `bpr_top_s150` and `bpr_acc_col_s150`, recorded in `runs/signoff.csv` (run r33 on commit 33b80e5 gives every one of them again, on layouts equal byte for byte), and `make s150-checks` on the same build (the grade's layout is run r29's: its column GDS, both netlists and both LEF views are byte for byte those of run r29's hand-off, and every recorded sign-off figure is equal).
The grade's targets are the specification's with `sclk` at 6.666 ns and a 45% to 55% `sclk` high time.

| target | specification | release 1.1 (r24) | grade S150 (r31) | source |
|---|---|---|---|---|
| throughput, `sclk` cycles per record (1-turn window) | 4.0 | 4.000 | 4.000 | bench run `workload` |
| FIFO headroom with `tready` high | not negative | 7 of 8 records free | 7 of 8 records free | bench run `workload` |
| setup slack, every mode, slow 1.08 V 125 C, max RC, 5% OCV | not negative | +0.743 ns (`rec_valid` to the FIFO) | +0.375 ns (FIR carry-save stage, `u_fir.window` to `u_fir.save_sum`) | sign-off `slack` |
| setup slack, every mode, fast, min RC | not negative | +0.774 ns (`adc_data[22]`) | +0.105 ns (ADC capture at a 45% high time) | sign-off `slack` |
| hold slack, every mode, slow and fast | not negative | +0.112 ns at fast | +0.108 ns at fast | sign-off `slack` |
| column setup / hold, every mode | not negative | +0.858 / +0.061 ns | +0.587 / +0.164 ns | sign-off `slack` of the column |
| flat timing, top with four columns | not negative | +0.742 / +0.061 ns | +0.106 / +0.108 ns (all modes and corners) | `make flat-timing` |
| insertion delay `sclk`, controller included | at most 3.0 ns | 2.180 ns (slow) | 2.240 ns (slow), 0.998 ns (fast) | `make clock-report` |
| insertion delay `cclk`, controller included | at most 2.7 ns | 2.098 ns (slow) | 2.063 ns (slow), 0.977 ns (fast) | `make clock-report` |
| skew within `sclk` / within `cclk`, every mode | at most 0.6 ns | 0.244 / 0.530 ns (`cclk` in `shift`) | 0.530 / 0.365 ns at slow, 0.263 / 0.226 ns at fast, over all 5,266 `sclk` and 504 `cclk` sinks | `make clock-report` |
| ADC capture leaf insertion (grade) | floor 0.804 ns fast, 1.092 ns slow; ceiling 3.0 ns | | 0.895 to 0.998 ns fast, 2.004 to 2.240 ns slow | `make clock-report` |
| SRAM clock lead over the registers | at most 0.3 ns | 0.016 ns | none taken: the earliest SRAM clock comes 0.017 ns after the earliest register (Open items) | `make clock-report` |
| static IR drop, top / column | at most 2% / 1% | 0.086% / 0.082% | 0.122% / 0.094% | sign-off `ir` |
| outline | 1.6:1, 2.90 to 2.96 mm2 (53% start) | 2165.28 x 1353.24 um, 2.930 mm2 | the same, 53.15% start | sign-off `goals`, `make check-floorplan-s150` |
| pins of the grade against release 1.1 | equal | | ports, pin shapes, pin order, outline equal | sign-off `frozen` of `bpr_top_s150` |
| routing, DRC, LVS, antennas | clean | clean | clean | sign-off |
| stricter antenna deck on both GDS | clean | no finding | no finding | `make antenna-strict` |
| controllers on the routed netlist: two full pulses per capture, none in shift, no runt | pass | 7 phasings at slow and fast | 7 phasings at slow and fast at 6.666 ns | `make occ-final`, `doc/controller_results*.rst` |
| clock multiplexer selects against their clock edges | not negative | narrowest 0.151 ns | narrowest 0.161 ns at fast, against 0.031 ns | `make select-timing` |
| scan flush of all eight chains on the routed netlist | pass | 2,307 bits | 2,307 bits | `make scan-flush` |
| four-state check after reset, RTL and netlist | pass | pass | pass | `make xcheck` |
| hand-off Liberty against sign-off, every port group's worst path | at most 5 ps better | 0 to 0.041 ns pessimistic (r25) | +0.003 to +0.035 ns at the top, -0.005 to +0.058 ns in the column (r32) | `make liberty-vs-signoff`, `make s150-liberty-vs-signoff` |
| cell names of the grade's views against release 1.1's | none shared unless equal | | 206 names on both sides, each with equal content (r32) | `make s150-cell-names` |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% at both levels | sign-off `coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, column 28 / 19; release 1.2.1 (r33): top 30 / 18, column 30 / 20 | top 28 / 18, column 28 / 19; release 1.2.1 (r33): top 30 / 18, column 30 / 20 | sign-off `mutants` |
| `drops_clear` sweep reaches a time-out and an answer, seeds 1 to 8 | every run | 8 of 8 at 7.5 ns (r33) | 8 of 8 at 6.666 ns (r33) | `make drops-clear-sweep` |
| column's mutants judged by the top's bench alone (release bars) | 85% / 70% | 26 / 15 (r32); release 1.2.1: 29 / 18 (r34) | 26 / 15 (r32); release 1.2.1: 29 / 18 (r34) | `signoff run --release` |
| bench runs of the grade's top, together | at most 40 s | | 43.8 s in r33 (both `drops_clear` runs saturating the count); 31.8 s in r34 | sign-off `bench` |

Release 1.3: run r45 from a clean checkout of 04e6e77, sign-off figures of `bpr_top_lp` and `bpr_acc_col_lp`, recorded in `runs/signoff.csv`; the clock, flat timing and scan figures from `make lp-checks` in the same run; whole-run power from run r46 on the same build.

| target | specification | release 1.3 (r45) | source |
|---|---|---|---|
| power in the acquisition window, top with four columns | at most 63.4 mW | 62.467 mW (release 1.1: 79.31 mW); 1.874 nJ a record | sign-off `power` |
| power in the acquisition window, one column | at most 5.21 mW | 5.202 mW (release 1.1: 6.52 mW) | sign-off `power` of the column |
| power over the whole workload run, top / column | | 44.45 / 2.440 mW (release 1.1: 64.31 / 4.18 mW), run r46 | `make lp-power-whole` |
| setup slack, slow / fast | not negative | +0.770 / +0.865 ns, column +0.624 / +1.658 ns | sign-off `slack` |
| hold slack, slow / fast | not negative | +0.326 / +0.109 ns, column +0.455 / +0.166 ns | sign-off `slack` |
| flat timing, top with four columns | not negative | pass in every mode at slow and fast; hold into the columns +0.450 ns at fast | `make lp-checks` (flat timing) |
| insertion delay `sclk` / `cclk`, controller included | at most 3.0 / 2.7 ns | 2.249 / 2.013 ns at slow, 1.064 / 0.920 ns at fast | `make lp-checks` (clock report) |
| skew within `sclk` / within `cclk`, every mode | at most 0.6 ns | 0.323 / 0.285 ns at slow, 0.235 / 0.163 ns at fast, over all 5,410 `sclk` and 504 `cclk` sinks | `make lp-checks` (clock report) |
| clock slew at typical, gate outputs included | at most 150 ps | 147.5 ps (column), 84.7 ps (top) | sign-off `clocks` |
| static IR drop, top / column | at most 2% / 1% | 0.102% / 0.063% | sign-off `ir` |
| starting utilization on release 1.1's outline | below 52.5% a listed miss; nothing padded | 53.62% (run r42: 53.19%) | floorplan stage, `make lp-checks` (floorplan check) |
| pins and outline against release 1.1 | equal | equal | sign-off `frozen` of `bpr_top_lp` |
| scan flush of all eight chains, every gated flop on a chain | pass | 2,327 bits; 2,363 top flops behind 43 gates, 344 column flops behind 61 | `make lp-checks` (scan) |
| coverage, lines and branches | 90% | 100% / 100% at both levels | sign-off `coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 20 (survivor `u_acc_feed.mom_sums` without reset, proved by `make lp-survivor-proofs`), column 30 / 20 | sign-off `mutants` |
| release bars | pass | PASS at both levels (run r46) | `signoff run --release` |
| register bits behind a clock gate | | 3,739 of 5,908 over the top (2,363 of 4,508 behind 43 gates) and four columns (344 of 350 behind 61 each), synthesis of commit 18bf523; run r42's: 3,547 of 5,764 | `make lp-count` |

Releases 1.4 and 1.4.1: runs r47 (trial), r48 (base) and r49 (the first metal-only change), sign-off figures of
`bpr_top_sp` and `bpr_top_sp_meco` with their four `bpr_acc_col_lp` columns (release 1.3's, unchanged), and `make
sp-checks` / `make meco-checks` on the same builds. Run r51 gives the base's figures again on a layout equal byte for
byte; release 1.4.1's present mapping (commit 4d2e494) is run r51's column. Run r56, the clean `make signoff` of
a7aa25b, gives every figure of run r51's column again on the same files.

| target | specification | release 1.4 (r48, r51) | release 1.4.1 (r49; r51) | source |
|---|---|---|---|---|
| power in the acquisition window, top with four columns | at most 63.4 mW | 62.299 mW | 62.313 mW; 62.309 mW | sign-off `power` |
| setup slack, every mode, slow / fast | not negative | +1.128 / +0.905 ns | +0.908 ns worst; +0.905 ns worst | sign-off `slack` |
| hold slack, every mode, slow / fast | not negative | +0.325 / +0.109 ns | +0.109 ns worst | sign-off `slack` |
| static IR drop, top | at most 2% | 0.096% | 0.096% | sign-off `ir` |
| pins and outline against release 1.1 / against release 1.4 | equal | equal | equal, base layers equal | sign-off `frozen` |
| spare budget | at most 0.35 points of the core | 0.339 points, 32 clusters of 17 cells | 16 cells used, 464 free | spares stage, `make sp-maps` |
| starting utilization, band 52% to 54% | within the band | 53.96% with spares, 53.62% without | the base's | `make check-floorplan-sp` |
| clusters within 150 um of the register port's flops | at least 4 | 7 | | spares stage |
| spare pins with a free `Via1` landing on the routed base | all | 1,760 of 1,760 | | `make spare-access` |
| cells added, removed, moved, resized by the change | 0 | | 0, 0, 0, 0 | sign-off `frozen`, goals |
| nets routed again by the change | the change's own count | | 37 of 37; 40 of 40 | sign-off `frozen`, goal |
| ECO'd netlist against the patched RTL's synthesis, before any route | equal | | EQUIVALENT; the miswired plan NOT-EQUIVALENT | `make meco-equivalence` |
| delta | 10 to 20 gates and 1 flop | | 14 gates, 1 flop, 7 base nets reused | `make meco-plan` |
| insertion delay `sclk` / `cclk`, slow | at most 3.0 / 2.7 ns | 2.497 / 2.123 ns | 2.508 / 2.125 ns; 2.497 / 2.124 ns | clock report |
| skew within `sclk` / `cclk`, every mode, slow | at most 0.6 ns | 0.416 / 0.388 ns | 0.417 / 0.386 ns | clock report |
| scan flush of all eight chains | pass | 2,327 bits | chain 7 of 492 flops, the new one shifting | `make scan-flush` |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | sign-off `coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 29 / 20 | 28 / 20 (survivors 11 and 12 proved by `make meco-survivor-proofs`) | sign-off `mutants` |
| worst slew at slow | Liberty's limits | an SRAM pin, 0.326 ns | 2.39 of 2.507 ns at the delta's `nand2`; the SRAM's 0.326 ns | sign-off `electrical` |
| hand-off Liberty against sign-off | at most 5 ps better | +0.005 to +0.032 ns (r52) | +0.005 to +0.032 ns (r53) | `make sp-liberty-vs-signoff` |
| release bars | pass | PASS, mutants 29 / 20 (r54) | PASS, mutants 28 / 20, faults 18 of 18 (r55) | `signoff run --release` |

## Cells by level and unit

Synthesis at NTAPS = 5 (run r04_sizing: 25,256, 27,543 and 30,105 cells over
all levels at NTAPS = 3, 4 and 5; 5 is nearest the planned 32,000).
In the release build (run r19) synthesis gives `bpr_top` 26,061 cells, its
two tap SRAMs and four column boxes among them, and `bpr_acc_col` 990; the patched RTL of release 1.1 gives `bpr_top` 26,046 (run r24), and at 6.666 ns the grade's `bpr_top` 26,237 and `bpr_acc_col_s150` 985 (run r29).
The table below is the count by unit of run r04_sizing, with the hierarchy
kept for counting (`make count-bpr_top`), which gives the top 26,151 cells with its
SRAMs and column boxes.

| unit | cells |
|---|---|
| `u_fir` | 11,215 |
| `u_cclk_side` (FIFO 4,424) | 7,001 |
| `u_moments` | 3,714 |
| `u_lms` | 1,435 |
| `u_tap_ctrl` | 1,182 |
| `u_acc_feed` | 598 |
| `u_front` | 437 |
| `u_record` | 432 |
| `bpr_acc_col`, each of four | 990 |

## Open items and known weaknesses

`signoff/pending` holds two rows, the project's own floorplan check on the placed top without spares
(`fix-check-floorplan`) and with them (`check-floorplan-sp`); each check fails on a missing row, a row with another
figure or a row without a miss, and `make signoff` fails (make exits 2) while any row stands.
Release 1.5.1 is not signed off:

- The placed top starts at 54.58% without spares and 54.90% with its 30 clusters, over the floorplan check's band of
  52% to 54% (design review R37). Release 1.1's outline is kept for pin compatibility, and the mends add registers:
  release 1.5's 79, release 1.5.1's tag entries 210 flops more (4,801 registers against release 1.3's 4,508). No spare
  plan can bring the start into the band, since the top without spares is over it. Release 1.5 was called signed off
  while its start with spares (54.24%) was over the band and had no row in `signoff/pending`; it was not signed off.
- The spare tile rule takes tiles at 32% fill, not release 1.4's 30%, which gives 34 clusters over the budget of
  0.35 points on this placement (R40).
- The pin drivers' clear after E2 reaches the bank pins over asynchronous clear arcs, which static timing does not
  time; the next bank edge is E4, two cycles later.
- The bank reset releases two `sclk` edges after the domain, so the tap banks' first read after a reset comes two
  cycles later; no port shows it (the specification's page of releases 1.5 and 1.5.1).
- A probe from a random start (Verilator, `--x-initial unique`, seed 2, on release 1.5's source) stopped at 4 ns on the
  tap loop's assertion `update_matches_read`, before any reset: the tap loop's assertions take the bank reset as their
  disable, which falls two edges after `rst_n`. Not run on release 1.5.1; not in CI.
- `ID` reads revision 0x03, as releases 1.4.1 and 1.5, so a host can't tell the three apart by `ID`.
- The project's eqcheck of release 1.5's synthesized top against its RTL ended INCONCLUSIVE twice; it was not run on
  release 1.5.1. Sign-off's `rtl` check proves the synthesis against the RTL and `equiv` the layout against the
  synthesis (run r61).
- Sign-off's mutant draw leaves 4 of 30 alive (26 of 30, at the bar). Survivors 12 and 13 are proved equal
  (`make fix-survivor-proofs`); survivor 20 (`u_rst_bank.stage3` stuck at 1) fails `bank_clock_tb` and survivor 14 (an
  inverted bit of the moment ring's fourth entry) fails `tag_ring_tb`, each shown by a planted fault. No bench at the
  ports fails on survivor 14.
- A feed ring of three entries changes no record in `resync_records_tb`'s cases (the entry it loses belongs to a cut
  slot), so no test holds the feed's fourth entry; it is sized by the delay.
- The proofs' probes are sized by hand: release 1.5.1's moment unit state is 1,085 bits, and a 1,024-bit probe dropped
  its first bits until the proofs failed; no check holds a probe's width to its state's.
- The committed frozen start (`flow/fix/release_1_1_pins.def`) is cut from release 1.1's routed DEF, which only
  commit c573a0c's build makes; CI holds it to the committed pin table.
- Releases 1.5 and 1.5.1 have no hand-off views: `make sp-handoff` writes release 1.4's and 1.4.1's and was not
  extended to them.
- The flat timing check passes when the sign-off report it compares with is missing, printing "no report"; it should
  fail.

Releases 1.4 and 1.4.1:

- Run r56's start overlapped two other runs: run r55's `--release` of `bpr_top_sp_meco` on the main build, for about
  ten minutes beside the loop's first two sign-offs, and CI's `--only` runs. Its files and figures equal run r51's.
- Run r51 (commit 4d2e494) passed eight of nine: `bpr_top_lp` failed on three planted-fault runs whose copies of the
  project did not compile with 24 GB free on the disk; run r56 with 59 GB free caught 8 of 8. Sign-off copies the
  project once a fault, about 3 GB each and several at once, so the disk needs room for several copies (how many run
  at once was not measured).
- The first metal-only change (run r49) took each delta gate's spare nearest the register port's centre; the reused
  `addr_q[7:6]` decode then drove 860 um from the north pins to its gate, the layout's worst slew (2.39 ns at slow
  against 2.507 ns). Commit 4d2e494 maps each gate by the middle of its inputs' drivers; that spreads the 14 gates over
  six clusters and routes 24 base nets again instead of 21, mostly the clusters' tie nets.
- The register port's flops are spread from the south spine to the north pins (`addr_q[7:4]` at the north), so the
  change's nets run 200 to 900 um whatever the mapping.
- The trial's select timing failed (`scan_en` at the controllers' select flops, -2.928 ns at slow, run r47): release
  1.3's stages rebuild the `scan_en` tree from its loads, and the spare flops' `SCE` loads changed it. The base passes
  with +2.150 ns; every spare level's `make sp-checks` judges it, and a new base can move it.
- Spare flops behind closed gates are not timed in the base: sign-off notes their resets as timed in no mode, and the
  project's clock report leaves them out by structure (`MEASURE_CLOSED_GATES=1`, a setting that only the spare levels
  give). An opened gate's flop is timed from then on (release 1.4.1's new flop).
- `tools/eqcheck_lp.sh` and `scripts/clock_report.tcl`, release 1.3's scripts, take settings for the new levels; their
  defaults leave release 1.3's runs as they were (`make lp-eqcheck` EQUIVALENT on release 1.3's netlist).
- The trial's layout was not built again after the blockage rule of commit 47ee47a, which moves some of its pads.
- The column carries no spares; a change inside it needs a new base.
- CI from a fresh clone of cacd32d (HOME empty) passed in about 12 minutes (05:07 to 05:19, beside run r56's sign-off
  loop), and from a fresh clone of 3f4b929 in about 10 minutes (08:05 to 08:15, alone); later commits change only the
  README.

Release 1.3's weak points:

- The column meets its power goal by 8 uW (5.202 mW against 5.21 mW). The figure repeats on the same netlist and bench, but any change to the top's RTL moves it, since the column's activity is the top's `workload` run.
- The held bins words cost the top what they save in the columns, and a little more: the four columns save 0.612 mW together, the top's own logic takes 0.839 mW more (repair buffers +0.38 mW and clock tree +0.19 mW for four 48-bit words to four columns, feed logic +0.13 mW), so the block takes 62.467 mW against run r42's 62.240 mW. Placing each word beside its column was not tried.
- Three earlier attempts at the column's goal did not close it (one buffer a gate, 5.420 -> 5.354 mW, run r37; the bin registers at the ports; a 0.1 ns hold margin, 5.339 mW, undone to keep the column's hold margin). The banks take 3.586 mW in both releases, for the accesses that the locked bank checks require, so the goal asks 45% off the rest of the column.
- `cclk` registers are not gated in release 1.3 (about 1 mW of the estimate), since `cclk`'s `shift` skew in release 1.1 left 0.070 ns for a gate's delay; the clock report on the new top leaves room (`cclk` skew 0.285 ns at slow in `func` and `capture`, 0.222 ns in `shift`, run r45), so gating them can be tried.
- The register port's handshake flops (`req_q`, `state`, `reg_ack`) are plain flops off the chains in release 1.3 (run r41), since on a chain they took what the chain order shifted into them and the locked bench's read of `ID` in a `cclk` capture failed (runs r39, r40). Four flops lose scan control and observation; the tester reaches them through `reg_req`.
- The column's clock slew at typical is 147.5 ps against the 150 ps limit, at `y_bins_q[2]`.
- At the release bars the column, judged by the top's bench alone, catches 19 of 20 control mutants (run r46): survivor 112, `add_valid & add_last` stuck at 1 in the logic of `sum_bins`, moves the column's `sum_bins` between sums, which the top takes only with `sum_valid` (reasoning, not a proof); `acc_col_tb` catches it at the column's sign-off bars.
- Release 1.3's bench runs take 29.5 s at the column and 31.3 s at the top in CI (a fresh clone of 5c19272, HOME empty, passed in 12.5 minutes), under the 40 s budget; sign-off's RTL simulation figure in run r45 is 26.0 s and 27.2 s. CI from a fresh clone of 5db3776 (HOME empty) passed in about 15 minutes.

Weak points and checks left out:

- The bench answers every survivor of run r31's draw (design review, Surviving mutants of release 1.2's bench): the bank checks in the SRAM's simulation model catch the tap word bit, the column's extra and in-reset reads and its swapped banks; proofs (`make survivor-proofs`) show that `mom_sums` without reset, the final peak's inverted load condition and the inverted `window_ctrl[27]` change no output. Sign-off still counts 104 and 109 as survivors, since its own proofs end undecided. Three survive at the release bars, where the column is judged by the top's bench alone, and each changes no output of the top: `~write_odd` stuck at 1 in `read_odd` (an odd-bank read never meets its write at the top in functional operation; reasoning, not a proof, and a scan-loaded state in capture could make the meeting) and `add_valid & add_last` stuck at 1 at `sum_bins` twice (the column's `sum_bins` moves between sums, which the top masks with `sum_valid`). Sign-off's bench may not reach into the design, so the column's output pins can't be watched from the top; `acc_col_tb` catches all three at the column's sign-off bars.
- `u_acc_feed.mom_sums` without reset (tool: sign-off's proof of it has a 17 s CPU limit that does not follow `patience`, and it needs 14.4 to 15.6 s). The project's own proof (`make survivor-proofs`) shows that it changes no output. With the bank checks, sign-off no longer draws it at release 1.1's and the grade's tops, since it needs no replacement draws (run r33). Tried again with sign-off 1.6d: at release 1.3's top it draws it (mutant 12 of runs r42 and r45) and its proof ends undecided, a bounded proof of 8 time frames under a 20 s CPU limit ("Reached limit on the number of timeframes"), so it stays a survivor there (29 of 30, above the 85% bar); `make lp-survivor-proofs` proves it on release 1.3's RTL.
- A draw that the bench was not written against (`signoff run ... --only design,mutants --seed 2`, on the bench of release 1.2.1, after the answers above; run r33): `bpr_top` 28 of 30 and 18 of 20, `bpr_acc_col` 29 of 30 and 20 of 20 (96.7% and 95.0% by the top's bench alone). Unanswered in this release: at the top `u_cclk_side.u_slip_cdc.ack` without reset and `u_cclk_side.u_tap_sat_cdc.u_toggle_sync.stage2` without reset (each keeps its value through a reset, and a 1 kept there raises one false slip or tap-saturation event in `cclk` after the reset; in these runs the start state and the resets left it at 0); `u_acc_col2.acc_last_q` stuck at 1 (column 2 signals its sums in every turn of a window, not only the last; the moment unit restarts its sums at each slot's group 0, so no record changed in the runs); `request_s != ack` inverted as the load condition of the control field crossing's `sclk` register (the register takes the held word in every cycle without a pending request, so a new value arrives unsynchronized and a few `sclk` cycles early; the bench writes fields at least 600 cycles ahead of the marker at which they apply, so no record changes); in the column `sum_valid` without reset (the column's `sum_valid` output holds its start value through a reset, while the top's feed is held in reset too).
- The clock report's walk follows cell arcs only to output pins, so a clock through a tri-state buffer would end it; the count of the port's clock pins then fails the report (`make clock-report-bad`), as it would have on the grade's columns before run r31.
- The grade takes no SRAM clock lead. The tap banks are the earliest `sclk` sinks already and the ADC capture leaf holds the late end of the window, so a 0.3 ns lead would put the slow `sclk` skew over 0.6 ns. The reads keep +0.58 ns at slow without it (runs r26 and r28).
- The grade's thinnest margins: the ADC capture at fast, +0.105 ns with the 45% high time modelled; the `sclk` skew at slow, 0.530 of 0.6 ns over all 5,266 sinks, set by the late capture leaf against the early tap banks and record flops. The tree places the capture leaf, and one delay cell sets it late; a new layout can move it by tens of picoseconds. The tree was not touched in this release, so later tap bank clocks with a later capture leaf were not tried.
- Release 1.1's thinnest margins are the column's hold at fast (+0.061 ns) and the `cclk` skew in `shift` at slow (0.530 ns). The grade moves the `cclk` controller's flops between the two modes' arrivals (0.365 ns in `func`, 0.141 ns in `shift` at slow) and keeps 0.2 ns of hold in hand at the column (+0.164 ns at fast).
- Release 1.1's column views, which its top's flow and sign-off read, come from the flow's extraction without a derate on clock-to-output; the grade's are written on sign-off's parasitics with its derates and 15 ps of margin on delay arcs.
- Release 1.1's column keeps a supply strap pair off the 76.8 um pitch at its east edge; the grade's column takes the row stubs east of its banks out, and every strap lies on the pitch.
- The ECO of release 1.1 added 223 cells for 7 flops (142 net), more than the plan's 60 to 120, and one new `cclk` leaf buffer.
- The clock multiplexer select check times the switch into and out of shift from the netlist and the protocol; the mux cell's own arcs and the asynchronous `test_mode` at the gates are not timed.
- The capture count of the `test_modes` run is judged on the RTL and the synthesized netlist only; on the scan-stitched netlist shift loads the slot counter from the chains.
- A drop in the clear's own `sclk` cycle is not seen at the ports; an RTL assertion and the unit testbench check it. A clear at a saturated count is checked at the ports by the patched bench's `drops_clear` runs, with drops stopped; in a drop's cycle, in mid-traffic and at a second saturation only by `make eco-saturated-clear`.
- A second resync eight cycles or fewer after the first leaves all bins of slot 0 not defined until a window's first turn writes them again (the interface page, Windows cut by a resynchronization).
- The SRAM Liberty gives `A_DOUT` a capacitance limit that no cell meets; sign-off does not flag it.
- The project's own checks leave out the typical corner, and the grade's controller bench takes its `sclk` period as a compile-time parameter, not a plusarg.
- The grade's floorplan check and own checks need the grade's layout and run in `make signoff` at commit c573a0c, not in CI.
- Run r33's `make signoff` ran the bench of 33b80e5, whose grade top took 43.8 s for its twelve runs, over the 40 s budget, because both `drops_clear` runs saturated the drop count; 5078d9f keeps that to one run (31.8 s in run r34's release run). No second clean `make signoff` ran on 5078d9f.
- The hand-off's SPEF files of releases 1.1 and 1.2 carry the date of sign-off's extraction, so two hand-offs of one layout differ in that line; release 1.3's carry a fixed date.
- Release 1.3's column views that the top's layout and sign-off read keep the grade's 10 ps and 15 ps margins, under which the column's setup at gated registers read up to 14 ps better than the column's sign-off (run r50); the hand-off's column Liberty takes 25 ps. The top's paths into its columns are signed off on the narrower views.
- The bank checks skip the four slots before the model's current one at the end of a run, forget a bank's words once scan or capture touches it, and check the two release edges of the `sclk` reset only through the in-reset check.

## Building and testing

Tools needed: `signoff` (the project's sign-off command), Verilator, the
IHP SG13G2 kit under `PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

The test command, which CI runs:

    make ci

It runs, for the hand-off (release 1.5.1): the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants` of
`bpr_top_sp-fix` on its patched copy, the unit benches on its source (`make fix-unit`), the six tests of releases 1.5
and 1.5.1 with the failure of release 1.5's two on release 1.4.1's source and of release 1.5.1's two on release 1.5's
(`make fix-tests fix-tests-before fix-tests-before-1-5`), placement of both levels and the early sign-off of their
constraints (`make fix-early`), the floorplan and scan check of both placed levels with the top's listed utilization
miss, and that rule's three bad cases (`make fix-check-floorplan fix-check-floorplan-pending-bad`), and the frozen
start against the pin table with a moved pin (`make fix-frozen-start-check fix-frozen-start-check-bad`).
It keeps the checks of the project's scripts and of the earlier releases' RTL: `lock`, `design`, `bench`, `coverage`
and `mutants` of release 1.0's two levels, `lock`, `design` and `bench` of `bpr_acc_col_s150`, `bpr_top_s150`,
`bpr_acc_col_lp`, `bpr_top_lp` and `bpr_top_sp` on their patched copies, the unit benches of release 1.0's RTL,
synthesis and placement of release 1.0's levels with their early sign-off, floorplan and scan check and its planted
failure, the equivalence of release 1.0's placed top with its RTL, the netlist tests with their planted faults, and
the planted failures of the clock report (with a sink its walk misses and the grade's capture leaf case), flat
timing, the two page generators, the grade's source copy, cell names, hand-off rename and workload verdict, the
saturated-count clear test with its planted fault, the `drops_clear` sweep verdict's two planted logs, the power
breakdown's four planted failures, release 1.3's hand-off rename, power table, whole-run configuration and layout
guard planted failures, the spare scripts' bad cases on a small generated case and the clock report's closed-gate case
(`make sp-scripts-bad clock-report-closed-bad`), and the proofs that three surviving mutants of release 1.0's top
change no output (`make survivor-proofs`, with a bad twin each).
Not in CI, since they need the routed layout or its sign-off: release 1.5.1's own checks (`make fix-checks`: release
1.4's spare checks with their bad cases on the layout) and the proofs of its top's surviving mutants
(`make fix-survivor-proofs`), both run by `make signoff`.

Release 1.1's ECO (`tools/eco.mk`'s layout stages, `make eco-final`, its held-route check and `make eco-checks`) and
release 1.4.1's metal-only change (`make meco-plan` to `make meco-final`, `make meco-checks`,
`make meco-equivalence`, `make meco-survivor-proofs`) stay in the tree, outside `make signoff` and CI: release 1.5.1's
layout needs neither. They run at commit c573a0c, where `make signoff` builds and signs off releases 1.0 to 1.4.1
(run r56). The RTL patches of releases 1.1, 1.3 and 1.4.1 (`eco/drops_clear.patch`, `lp/load_enables.patch`,
`meco/addr_error.patch`) and release 1.5's (`fix/record_tags_and_bank_reset.patch`) stay in the build: release
1.5.1's source is made from them and its own patch, `fix/tag_ring_depth_and_gate_enable.patch`.

`make signoff` builds release 1.3's column and release 1.5.1's top to GDS, runs the whole sign-off of `bpr_acc_col_lp`
and `bpr_top_sp-fix` one at a time, then the project's own checks on the top (`make fix-checks`: clock report through
every clock gate at slow, typical and fast with the closed spare gates left out by structure, flat timing, spare
scan and its bad cases, scan flush of all eight chains, four-state check, controller simulation, select timing with
its planted faults, stricter antennas, the spare floorplan check and spare pin access with its bad case) and the
proofs of the top's surviving mutants; `SIGNOFF_OPTIONS=--record` records the figures. It fails (make exits 2) while
`signoff/pending` holds a row, naming the rows: the design is signed off only when every check passes with none.
`make fix-picture` and `make fix-map` write release 1.5.1's routed picture and the spare map of the integration notes
from the routed DEF; `make fix-frozen-start` writes the committed frozen start again from a build of release 1.1
(commit c573a0c's `make eco-final`).
`make lp-power-whole` runs sign-off's power check of both release 1.3 levels
over the whole workload run, each with its own `--out`, on configurations that
`scripts/whole_run_config.py` writes without the window of their limits.
`make drops-clear-sweep` runs the patched bench's `drops_clear` run with
seeds 1 to 8 at 7.5 and 6.666 ns and checks that each sweep reaches a
time-out and an answer (not in CI; about 15 minutes).
`make power-breakdown POWER_BUILD=DIR` prints the power of both grade tops
by unit and by kind from a build's sign-off power checks (measurements page).
`make power-window-release-1-1` runs sign-off's power check on release 1.1's
build in release 1.3's acquisition window (`build/power_window/`, about
4 minutes), and `make power-load-rates` prints that window by unit and kind
with each register group's change rate and the gating plan `lp/gating_plan.tsv`
priced against them (release 1.3 page of the specification).
`make s150-handoff` writes the grade's views to `build/handoff_s150/` (the top
named `bpr_top_s150`), `make s150-handoff-check` reads them back,
`make s150-cell-names` compares their cell names with release 1.1's views and
`make s150-liberty-vs-signoff` holds their Liberty to the grade's sign-off.
`make lp-handoff` writes release 1.3's views to `build/handoff_lp/` (the top named `bpr_top_lp`, each SPEF dated at the Unix epoch so that a rebuild repeats every SHA-256), `make lp-handoff-check` reads them back,
`make lp-cell-names` compares their cell names with the views of releases 1.1 and 1.2 and
`make lp-liberty-vs-signoff` holds their Liberty to the release's sign-off; `make lp-power-table` writes the power table of the integration notes from sign-off's reports.
`make sp-handoff` writes the views of releases 1.4 and 1.4.1 to `build/handoff_sp/` (tops named `bpr_top_sp` and `bpr_top_sp_meco` with release 1.3's column; `SP_HANDOFF_LEVELS` picks levels, `SP_BUILD_ROOT` or `SP_HANDOFF_BUILD_MECO` and `SP_HANDOFF_SIGNOFF_MECO` name another build's folders), `make sp-handoff-check` reads them back,
`make sp-cell-names` compares their cell names with the views of releases 1.1 to 1.3 and with each other, `make sp-liberty-vs-signoff` holds each top's Liberty to its sign-off, and `make sp-handoff-inputs-bad sp-handoff-check-bad sp-cell-names-bad` see the new checks fail on planted faults.
`make handoff HANDOFF_TOP_BUILD=build/bpr_top_eco HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco`
writes release 1.1's GDS, LEF, Liberty per corner, netlists, sign-off's SPEF
at slow and fast, the SDC of each mode and a manifest to `build/handoff/`.
`make handoff-check` reads each view back in the tool that uses it,
`make handoff-check-bad` sees each of its checks fail on a planted fault,
and `make liberty-vs-signoff` holds the Liberty to the level's sign-off.

## Documents

- `doc/specification.rst`: the plan, unit by unit, with clocking, floorplan, layout and measurements, and a page for each later release (release 1.3; releases 1.4 and 1.4.1; releases 1.5 and 1.5.1).
- `doc/interface.rst`: ports, modes, resets, registers and records.
- `doc/integration.rst`: notes for the chip's integration, with tables generated by `make integration-tables`, the spare maps of releases 1.4 and 1.4.1 (`make sp-maps`) and of release 1.5.1 (`make fix-map`).
- `doc/controller_results.rst`: the clock controllers on the routed netlist with its delays at slow and fast, generated by `make controller-results` from the logs of `make occ-final`; `doc/controller_results_s150.rst` the same for the grade (`make s150-controller-results`).
- `doc/design_review.rst`: the review table.
- `doc/releases.rst`: each release with its commit, figures and runs.
- `runs/`: the table of runs and a record of each run that decided something.
