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
two tap SRAMs and four column boxes among them, and `bpr_acc_col` 990.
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

- The thinnest margins are the column's hold at fast (+0.061 ns, also in flat timing) and the `cclk` skew in `shift` at slow (0.519 ns of 0.6 ns). The latter is the spread between the `cclk` controller's own flops on `cclk` and the tree's sinks on `tclk`, which r16 made earlier.
- No timing check of sign-off or of the flow judges a clock multiplexer's select against its `tclk` input. The controller simulation on the routed netlist with every `tclk` arc is the only check of it (r16 found a cut pulse there).
- The hand-off Liberty is optimistic against the level's own sign-off: its clock-to-output arcs carry no OCV derate (up to 0.28 ns at slow, 0.04 to 0.09 ns once the chip's 5% derate is applied), and the top's hold requirements of the `cclk` inputs are 0.15 to 0.18 ns optimistic at fast for a reason not found. The integration notes give the table and the margin the chip keeps.
- Mutants that no port of their level shows survive: five of the top and two or three of the column, each listed in the verification page of the specification with its reason and the unit testbench that catches it where one does. The verdict on `u_acc_feed.mom_sums` without reset follows the machine's load, since sign-off's equivalence proof of it gives up after about a minute.
- The capture count of the `test_modes` run is judged on the RTL and the synthesized netlist only; on the scan-stitched netlist shift loads the slot counter from the chains, and the run says so and skips the count.
- Two resyncs within eight cycles leave the records of their window undefined; such windows carry the slip flag.
- The SRAM Liberty gives `A_DOUT` a capacitance limit that no cell meets; sign-off does not flag it, and the flow reports it.
- The controller simulation runs with the slow corner's delays only, and the project's own checks leave out the typical corner.
- The column's abstract has one supply strap pair off the 76.8 um pitch at its east edge (VDD at x = 791.52 um, VSS at 796.08 um), which the top's abstract shows as a partial strap; why the grid stage draws it was not traced.
- Each GDS holds the time at which it was written, so two builds of the same commit give equal layouts but not equal GDS files.

## Building and testing

Tools needed: `signoff` (the project's sign-off command), Verilator, the
IHP SG13G2 kit under `PDK_ROOT`, OpenROAD and KLayout, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`.

The test command, which CI runs:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants` of both levels, the unit benches, synthesis and placement of both
levels, the early sign-off of their constraints, the floorplan and scan
check and its planted failure, the equivalence of the placed top with its
RTL, the netlist tests with their planted faults, and the planted failures
of the clock report, flat timing and the two page generators.

`make signoff` builds every level to GDS, runs each level's whole sign-off,
then the clock report, flat timing, netlist tests and the stricter antenna
deck on the routed design (`SIGNOFF_OPTIONS=--record` records the figures).
`make handoff` writes GDS, LEF, Liberty per corner, netlists, SPEF at slow
and fast, the SDC of each mode and a manifest to `build/handoff/`.
`make handoff-check` reads each view back in the tool that uses it, and
`make handoff-check-bad` sees each of its checks fail on a planted fault.

## Documents

- `doc/specification.rst`: the plan, unit by unit, with clocking, floorplan, layout and measurements.
- `doc/interface.rst`: ports, modes, resets, registers and records.
- `doc/integration.rst`: notes for the chip's integration, with tables generated by `make integration-tables`.
- `doc/controller_results.rst`: the clock controllers on the routed netlist with its delays, generated by `make controller-results` from the logs of `make occ-final`.
- `doc/design_review.rst`: the review table.
- `doc/releases.rst`: each release with its commit, figures and runs.
- `runs/`: the table of runs and a record of each run that decided something.
