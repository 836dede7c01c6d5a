# Groupjoin aggregation unit

The groupjoin unit aggregates (key, value) tuples by key for a database
analytics accelerator. Tuples arrive four to a beat on a 256-bit AXI4-Stream.
The top level `gj_top` hashes each key and steers it through a 4x4 crossbar
to one of four partitions `gj_part`, each holding a group table in
single-port SRAMs. Groups that do not fit spill to a 256-bit stream and are
merged in later passes, and the tables drain onto a result stream at the end
of each pass. AXI4-Lite starts the passes. The unit is built in ASAP7 at
1.1 GHz, with the partitions on the switchable supply VDDGJ.

![Partition gj_part after routing](runs/gj_part_layout.png)

The partition after routing (sign-off run 9). The top has not finished
routing, so it has no layout picture yet.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the plan's review is `doc/design_review.rst`, and the
Murphi and Python models are described in `doc/models.rst`.

## Status

The partition is signed off: `signoff run signoff/gj_part.toml` gives
SIGNOFF PASS (run 9, a rebuild from an empty build folder,
`runs/part_signoff.rst`), with GDS and hand-off views from
`make part-handoff`. The top is not signed off. Its global route now
converges (overflow 1 after 15 iterations, was not converged after 60),
because M6, the only horizontal layer over the staging SRAMs, keeps back a
tenth of its capacity at the top instead of a quarter, and the tree carries
no non-default rule. The tree stage brings the registers on port paths to
within 30 ps ahead of the mean clock arrival. Detailed routing reached 15
markers and was stopped at the end of the session in its 53rd iteration, so
the top still has no routed database, GDS, hand-off views or whole sign-off
run (`runs/top_route.rst`).

The RTL is frozen at commit 60e5ad2, the last commit that changed `rtl/`.
Any later RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Targets and results

Each figure names the run that gave it. Records are in `runs/`, and the run
table is `runs/runs.csv`. `WAYS` is 4.

| target | specification | measured | run |
|---|---|---|---|
| pass 1 rate, tuples per 1,000 cycles | 2,000 | 2,464 | testbench `test=workload`, CI step signoff-function |
| read-back rate, rows per 1,000 cycles | 2,000 | 2,000 | testbench `test=workload` |
| port-to-write latency | at most 7 cycles | assertion holds in all 10 runs | `make bench` |
| placed cells, all levels | about 105,000 | about 160,000 (partition 24,384 routed, top 62,869 placed) | `runs/sizing.rst`, `runs/part_signoff.rst`, `runs/top_cts.rst` |
| gj_part placed WNS at SS | within 45 ps of the period | -12.8 ps | `runs/runs.csv`, part_gap_straps |
| gj_part sign-off setup WNS, every mode and corner | 0 ps | +10.3 ps | `runs/part_signoff.rst`, run 9 |
| gj_part hold at FF | repaired to 14 ps | 12.7 ps | `runs/part_signoff.rst`, run 9 |
| gj_part router markers, DRC, LVS, equivalence | clean | 0 markers, pass | `runs/part_signoff.rst`, run 9 |
| gj_part static drop, ideal supplies | 0.3% | 0.16% VDD, 0.20% VSS | `runs/part_signoff.rst`, run 7 |
| gj_part utilization | 54% | 55.1% routed | `runs/part_signoff.rst`, run 8 |
| gj_part SLVT share | at most 25% | 22.6% routed | `runs/part_signoff.rst`, run 8 |
| gj_part port register skew | 45.5 ps | 32.8 ps SS, 16.9 ps FF | `make check-skew-part`, run 9 |
| gj_part scan shift simulation | every chain | 4 chains of 1,030 and 1,031 flops pass | `make sim-scan-part`, run 9 |
| gj_top placed WNS at SS, flow constraints | within 45 ps of the period | -19.3 ps | `runs/runs.csv`, top_part_run8 |
| gj_top placed WNS at SS, capture | within 45 ps of the period | 0.0 ps | `runs/top_upright_placement.rst`, top_upright2 |
| gj_top placed WNS at SS, gates of 32 flops | within 45 ps of the period | -9.6 ps | `runs/runs.csv`, top_gate32 |
| gj_top placed WNS at SS, present floorplan | within 45 ps of the period | -209.6 ps global, 0.0 ps detailed | `runs/top_cts.rst`, section 7, t5 |
| gj_top clock tree stage | setup and hold met | setup -31.8 ps on 14 endpoints; hold TNS -989 ps, on AXI4-Lite registers | `runs/top_route.rst`, section 4 |
| gj_top port registers from the mean arrival, tree stage | 45.5 ps | -29.9 to +48.0 ps | `runs/top_route.rst`, section 4 |
| gj_top global route | no overflow | overflow 1 after 15 extra iterations | `runs/top_route.rst`, section 5 |
| gj_top detailed route | no marker | 15 markers at iteration 45, stopped | `runs/top_route.rst`, section 5 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivor 13 proved equal outside test mode | `runs/mutants.rst`, `runs/mutant13_proof.rst` |
| line and branch coverage | 90% | passed | CI step signoff-function |

## Test

    make ci

runs the reference model's self-tests, the lock comparison, the sign-off
tool's function checks (design, bench, coverage, mutants), the partition's
flow through global placement with its floorplan check, and the early
sign-off of both levels. It prints one line a step and ends with
`N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | testbench runs in Verilator |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | Murphi models (Debian package rumur) |
| `make part-place`, `make top-place` | flow through detailed placement |
| `make part-handoff`, `make top-handoff` | each level to GDS and hand-off views |
| `make TOP_FINISH_FROM=route top-handoff` | the top finished from its routed database, without the ECO round |
| `make signoff` | both levels from the sources to GDS, their sign-off runs and the own checks (hours, outside CI) |
| `make mutant13-proof` | formal proof for the surviving queue-gate mutant (`mutant13-proof-bad` shows it failing on other mutations) |
| `make sim-checks`, `make check-phys` | own simulation and physical checks on the final netlists and databases |

## Required tools

- `signoff`, the machine's sign-off command, judges every level
  (`signoff/gj_part.toml`, `signoff/gj_top.toml`). Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
  Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Open items

- The top has no routed database. Global routing converges, but detailed
  routing levelled off at 15 markers and was stopped in its 53rd iteration
  (`runs/top_route.rst`, section 5). It is now bounded to 45 iterations.
  The route stage's closing timing was -68.6 ps, through one repair buffer
  whose net the last incremental global route made long, which the ECO
  round has to mend. ECO, GDS, hand-off views and the top's whole sign-off
  run wait on the route, as do the own checks on the top's final netlist
  (scan, capture, reset and isolation simulations, flat timing, drop sum,
  routed floorplan check and port skew), which have run only on stand-in
  netlists and scratch trees (`runs/own_sim_checks.rst`,
  `runs/own_phys_checks.rst`). signoff/pending therefore holds no top row
  yet.
- The top's tree stage ends at -31.8 ps of setup on 14 endpoints, on the
  enable of a spill output head gate that `m_spill_tready` reaches through
  the queue's ready logic. Bringing the port registers to the mean took the
  `m_spill_tready` paths to their registers from about -124 ps to -59 ps
  before repair. The pin lies about 190 um from the queue.
- Registers behind the deepest clock-gate subtrees reach up to +48.0 ps
  from the mean arrival, past the 45.5 ps allowed at ports. The free tree
  and the gated subtrees differ by 60 to 120 ps, which the port step covers
  only on the early side.
- The top's synthesized netlist has 52,988 cells. The sign-off's size check
  allows 1.5 times the 34,000 planned cells, 51,000, so it will fail by
  about 4% (not yet run on the top).
- With the SS and FF corners loaded together, OpenROAD's timer takes
  lite_clk's source latency from the other corner, so the flow's repair
  sees false setup and hold misses on the AXI4-Lite registers (-80.8 ps
  setup and -285.7 ps hold, against +135.9 ps and -108.3 ps with SS alone;
  `runs/top_cts.rst`, section 5.1). The AXI4-Lite registers now sit on
  their own taps in both functional and shift modes (445.4 and 460.9 ps
  against a core mean of 462.3 ps, section 8), but the flow's repair still
  reads the false misses.
- The top's routing attempt started from a tree-stage database that the
  committed `flow/gj_top/cts.tcl` made at six threads in a separate folder,
  copied into the build folder with the stamp that make computes
  (`runs/top_route.rst`, section 4). A rebuild by make runs that stage at
  eight threads.
- The unit comes to about 160,000 placed cells against about 105,000. The
  top alone is 62,869 placed cells, most of them register queues
  (`runs/sizing.rst`).
- Partition hold at FF is 12.7 ps (run 9), 1.3 ps short of its 14 ps repair target.
  This is the margin kept for flat timing, not a sign-off limit.
- The partition's detailed routing and ECO reroute are not exactly
  repeatable at a pinned thread count. Both rebuilds needed the second ECO
  round to close setup (`runs/part_signoff.rst`, runs 8 and 9).
- The read-back rate runs at the stream's exact peak. The cycle model loses
  up to 19 cycles in 20,000 in rare arrival patterns (`runs/readback_rate.rst`).
- Two mutants survive (`runs/mutants.rst`). One lets a way write in the
  cycle of a clearing write, which the interface rules out and a proof on
  the partition confirms. The other inverts clk at one queue clock gate. It
  is proved equal at the queue's ports while `test_mode` is low, and
  differs only in test mode, where the interface leaves the streams
  undefined (`make mutant13-proof`, `runs/mutant13_proof.rst`).
- The flow constraints give `scan_en` a second core cycle for setup, because
  the tester changes it only during shift, whose period is 10 ns. The
  sign-off modes hold it by case analysis instead
  (`constraints/gj_top_flow.sdc`).
