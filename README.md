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

![bpr_top placed](doc/images/bpr_top_placed.png)

**State: not signed off.**
The RTL, the bench and the flow through placement are complete at full size.
Clock trees, routing, GDS and the whole sign-off run are in progress.

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| throughput, `sclk` cycles per record (1-turn window) | 4.0 | 4.000, no slot lost | bench run `workload`, commit cd52f48 |
| FIFO headroom with `tready` high | not negative | 7 of 8 records free | bench run `workload`, commit cd52f48 |
| cells over all levels at synthesis | about 32,000 | 30,105 at NTAPS = 5 | run r04_sizing |
| outline aspect, long side east-west | 1.6:1 | 2171.04 x 1357.02 um, 1.600 | run r09_placement_repair |
| starting utilization | 53% | 52.9% | run r09_placement_repair |
| placed setup slack, `sclk`, slow | within 5% of 7.5 ns (-0.375 ns) | -0.237 ns (ADC capture, ideal clock) | run r09_placement_repair |
| placed setup slack, `cclk`, slow | within 5% of 10 ns (-0.5 ns) | +2.095 ns | run r09_placement_repair |
| placed setup slack, `bpr_acc_col`, slow | within 5% of 7.5 ns | +0.053 ns | run r09_placement_repair |
| setup and hold, all modes, slow and fast, routed | no violation | open: not routed yet | |
| skew within `sclk` and `cclk` | 0.6 ns | open: no clock tree yet | |
| insertion delay `sclk` / `cclk` | 3.0 / 2.7 ns | open: no clock tree yet | |
| static IR drop, top / column | 2% / 1% | open: not routed yet | |
| tap write-back bound | 12 `sclk` cycles | the RTL assertion holds in all ten bench runs | bench, commit cd52f48 |

## Cells by level and unit

Synthesis at NTAPS = 5 (run r04_sizing and the flow's count at commit
6a0f217): `bpr_top` 26,151 cells including the two tap SRAMs and the four
column boxes, `bpr_acc_col` 990 cells and two SRAMs.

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

## Open items

Every open sign-off item stands in `signoff/pending` with its reason.

## Building and testing

Tools needed: `signoff` (the project's sign-off command), Verilator, the
IHP SG13G2 kit under `PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

The test command, which CI runs:

    make ci

It runs the sign-off checks `lock`, `design` and `bench` of both levels, the
unit benches, synthesis and placement of both levels, the early sign-off of
their constraints, the floorplan and scan check, the equivalence of the placed
top with its RTL, and the netlist tests.
`make signoff` builds every level to GDS and runs the whole sign-off.

## Documents

- `doc/specification.rst`: the plan, unit by unit, with clocking and floorplan.
- `doc/interface.rst`: ports, modes, resets, registers and records.
- `doc/integration.rst`: notes for the chip's integration.
- `doc/design_review.rst`: the review table.
- `runs/`: the table of runs and a record of each that decided something.
