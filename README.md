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

![bpr_top routed, release 1.1](doc/images/bpr_top_eco_routed.png)

**State: release 1.1, signed off.** Release 1.1 is release 1.0 with the drop count clear (`DROPS_CLR`, `ID` revision 0x02), made as a functional ECO on release 1.0's routed top. It is built from commit a46b40d: `make` rebuilds release 1.0's database from the frozen RTL and scripts, applies `eco/drops_clear.patch` to a copy, and runs the ECO's stages on the routed top. One `make signoff` from a clean checkout of a46b40d into an empty build folder (run r24, 44 minutes) gives SIGNOFF PASS for `bpr_acc_col`, `bpr_top` (release 1.0) and `bpr_top-eco` (release 1.1), and every check of the project's own on the ECO'd top passes. `signoff run --release` passes for `bpr_acc_col` and `bpr_top-eco` on the same build, and the hand-off views of release 1.1 were built there and read back (run r25). Release 1.0 is the design of commit b4dd331 (runs r19 and r20). `doc/releases.rst` gives both releases' figures.

The RTL is frozen at commit cd52f48, the last change to `rtl/`.
Release 1.1's RTL change is the patch in `eco/`, applied to a copy.
From there on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

Release 1.1, run r24 on commit a46b40d: sign-off figures of `bpr_top-eco` and `bpr_acc_col`, recorded in
`runs/signoff.csv`, and the project's own checks on the ECO'd top from the same build.

| target | specification | result | source |
|---|---|---|---|
| throughput, `sclk` cycles per record (1-turn window) | 4.0 | 4.000, no slot lost | bench run `workload` |
| FIFO headroom with `tready` high | not negative | 7 of 8 records free | bench run `workload` |
| setup slack, every mode, slow 1.08 V 125 C, max RC, 5% OCV | not negative | +0.743 ns in `func` and `capture` (`rec_valid` to the FIFO), +2.061 ns in `shift` | sign-off `slack` |
| setup slack, every mode, fast, min RC | not negative | +0.774 ns in `func` and `capture` (`adc_data[22]`), +2.596 ns in `shift` | sign-off `slack` |
| hold slack, every mode, slow and fast | not negative | +0.112 ns at fast (`reg_addr[5]`), +0.349 ns at slow | sign-off `slack` |
| `m_axis_tready` setup slack, slow | at least 0.3 ns (review target) | +2.484 ns | sign-off `slack` (port path, as `make liberty-vs-signoff` re-times it) |
| column setup / hold, every mode | not negative | setup +0.858 ns (slow), hold +0.061 ns (fast) | sign-off `slack` of `bpr_acc_col` |
| flat timing, top with four columns | not negative | setup +0.742 ns, hold +0.061 ns (all modes and corners) | `make flat-timing` |
| insertion delay `sclk`, controller included | at most 3.0 ns | 2.180 ns (slow), 0.954 ns (fast) | `make clock-report` |
| insertion delay `cclk`, controller included | at most 2.7 ns | 2.098 ns (slow), 0.975 ns (fast) | `make clock-report` |
| skew within `sclk` / within `cclk`, every mode | at most 0.6 ns | 0.244 / 0.530 ns at worst (`cclk` in `shift`, slow) | `make clock-report` |
| SRAM clock lead over the registers | at most 0.3 ns | 0.016 ns at most | `make clock-report` |
| static IR drop, top / column | at most 2% / 1% | 0.086% / 0.082% | sign-off `ir` |
| outline | 1.6:1, 2.90 to 2.96 mm2 (53% start) | 2165.28 x 1353.24 um, 1.600, 2.930 mm2 | sign-off `goals` |
| ECO kept to release 1.0's ports, pins, outline, placement and clock tree | frozen, exceptions listed | 223 cells added, 81 removed, 0 moved or resized, 422 nets routed again; 31,586 release nets held byte for byte | sign-off `frozen` and `goals`, `runs/r23_eco_drops_clear.rst` |
| routing, DRC, LVS, antennas | clean | 0 router violations, 0 DRC markers in 862 rules, LVS and antennas pass | sign-off |
| stricter antenna deck on both GDS | clean | no finding | `make antenna-strict` |
| controllers on the routed netlist: two full pulses per capture, none in shift, no runt | pass | pass in 7 phasings at slow and at fast; narrowest phases 3.727 / 3.773 ns (`sclk` leaf, slow), 4.987 / 5.013 ns (`cclk` leaf, slow) | `make occ-final`, `doc/controller_results.rst` |
| clock multiplexer selects against their clock edges | not negative, margin from the edges' transitions | narrowest 0.151 ns at fast (`u_occ_sclk` select falling after `tclk` falls), against 0.024 ns | `make select-timing` |
| scan flush of all eight chains on the routed netlist | pass | pass, 2,307 bits | `make scan-flush` |
| four-state check after reset, RTL and netlist | pass | pass | `make xcheck` |
| hand-off Liberty against sign-off, every port group's worst path | at most 5 ps better | 0 to 0.041 ns pessimistic (run r25) | `make liberty-vs-signoff` |
| coverage, lines and branches | 90% | 100% / 100% at both levels | sign-off `coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 29 / 18, column 28 / 19 (26 / 15 at the release, by the top's bench alone) | sign-off `mutants` |

## Cells by level and unit

Synthesis at NTAPS = 5 (run r04_sizing: 25,256, 27,543 and 30,105 cells over
all levels at NTAPS = 3, 4 and 5; 5 is nearest the planned 32,000).
In the release build (run r19) synthesis gives `bpr_top` 26,061 cells, its
two tap SRAMs and four column boxes among them, and `bpr_acc_col` 990; the patched RTL of release 1.1 gives `bpr_top` 26,046 (run r24).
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

Nothing stands in `signoff/pending`.
What the checks leave out, and the weak points found on the way:

- The verdict on the mutant `u_acc_feed.mom_sums` without reset still depends on the machine. It changes no output, so no test can kill it, and sign-off's proof of that runs under a fixed CPU limit of 17 s that `patience` does not raise, while it needs 14.4 to 15.6 s (tool: the limit does not follow `patience`). Run r24 proved it; three runs before left it a survivor. Either verdict passes the bar.
- The thinnest margins are the column's hold at fast (+0.061 ns, also in flat timing), the `cclk` skew in `shift` at slow (0.530 ns of 0.6 ns after the ECO, 0.519 ns before), and the hand-off Liberty's ADC setup at slow, which equals sign-off's (+0.000 ns of pessimism).
- The column's own timing views, which the top's flow and sign-off read, are those of release 1.0: written by the flow's extraction (via resistance 2 ohm, against the kit's 20) and without a derate on clock-to-output. The hand-off views are written the corrected way, but the top's paths into and out of the columns rest on flat timing for an exact figure. They stay as released because the ECO keeps the column.
- The ECO added 223 cells for 7 flops, 142 net, more than the plan's 60 to 120, because whole cones come back (the read mux of two `reg_rdata` bits and the time-out timer).
- Two new `cclk` flops hang on a new leaf buffer, the one exception of the ECO's clock tree, since no leaf with room lay within 56.6 um.
- The clock multiplexer select check times the switch into and out of shift from the netlist and the protocol; the mux cell's own arcs and the asynchronous `test_mode` at the gates are not timed.
- The capture count of the `test_modes` run is judged on the RTL and the synthesized netlist only; on the scan-stitched netlist shift loads the slot counter from the chains, and the run says so and skips the count.
- A drop in the clear's own `sclk` cycle and a clear at a saturated count are not seen at the ports; an RTL assertion and the unit testbench check the first, and nothing checks the second.
- Two resyncs within eight cycles leave the records of their window undefined; such windows carry the slip flag.
- The SRAM Liberty gives `A_DOUT` a capacitance limit that no cell meets; sign-off does not flag it, and the flow reports it.
- The project's own checks leave out the typical corner.
- The column keeps a supply strap pair off the 76.8 um pitch at its east edge: the grid generator's repair of the strip of rows east of the banks (floorplan page). The grid changes only in a later layout change of the column.

## Building and testing

Tools needed: `signoff` (the project's sign-off command), Verilator, the
IHP SG13G2 kit under `PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

The test command, which CI runs:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` of both levels, and `lock`, `design` and `bench` of `bpr_top-eco`
on the patched copy, the unit benches, synthesis and placement of both
levels, the early sign-off of their constraints, the floorplan and scan
check and its planted failure, the equivalence of the placed top with its
RTL, the netlist tests with their planted faults, and the planted failures
of the clock report, flat timing, the two page generators and the ECO's
held-route check.

`make signoff` builds every level to GDS and the ECO of release 1.1, runs
the whole sign-off of `bpr_acc_col`, `bpr_top` and `bpr_top-eco`, then the
project's own checks on the ECO'd top (`make eco-checks`: clock report, flat
timing, scan flush, four-state check, controller simulation at slow and fast,
select timing and its planted fault, stricter antennas);
`SIGNOFF_OPTIONS=--record` records the figures.
`make handoff HANDOFF_TOP_BUILD=build/bpr_top_eco HANDOFF_SIGNOFF_TOP=build/signoff/bpr_top-eco`
writes release 1.1's GDS, LEF, Liberty per corner, netlists, sign-off's SPEF
at slow and fast, the SDC of each mode and a manifest to `build/handoff/`.
`make handoff-check` reads each view back in the tool that uses it,
`make handoff-check-bad` sees each of its checks fail on a planted fault,
and `make liberty-vs-signoff` holds the Liberty to the level's sign-off.

## Documents

- `doc/specification.rst`: the plan, unit by unit, with clocking, floorplan, layout and measurements.
- `doc/interface.rst`: ports, modes, resets, registers and records.
- `doc/integration.rst`: notes for the chip's integration, with tables generated by `make integration-tables`.
- `doc/controller_results.rst`: the clock controllers on the routed netlist with its delays at slow and fast, generated by `make controller-results` from the logs of `make occ-final`.
- `doc/design_review.rst`: the review table.
- `doc/releases.rst`: each release with its commit, figures and runs.
- `runs/`: the table of runs and a record of each run that decided something.
