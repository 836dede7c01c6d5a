# Groupjoin aggregation unit

The groupjoin unit aggregates (key, value) tuples by key for a database
analytics accelerator. Tuples arrive four to a beat on a 256-bit AXI4-Stream.
The top level `gj_top` hashes each key and steers it through a 4x4 crossbar
to one of four partitions `gj_part`, each holding a group table in
single-port SRAMs. Groups that do not fit spill to a 256-bit stream and are
merged in later passes, and the tables drain onto a result stream at the end
of each pass. AXI4-Lite starts the passes. The unit is built in ASAP7 at
1.1 GHz, with the partitions on the switchable supply VDDGJ.

![Top gj_top after routing](runs/gj_top_layout.png)

The top after routing (release 1.1, drawn from the build of c3f70e0, whose
last ECO swaps masters and moves no cell or wire): the logic strip along
the north with its M5 wires and its four staging SRAMs, the keep-out at the
north-east corner, the four partitions in a row across the south, and the
channels between them.

## Release 1.1

Release 1.1 is tagged v1.1. Its sources are those of 9c93f91, and the
commits after it change checks and records only. Both levels were built
from the mended sources in an empty folder: the partition, and the top
through the threshold-voltage round (`runs/release.rst`, section 11), then
the top's last ECO, finishing and hand-off views at 9c93f91 (section 12).
On those databases:

- `gj_part`: partition run 18, `signoff run signoff/gj_part.toml
  --release`, SIGNOFF PASS (29 passed): setup +20.9 ps, hold 14.7 ps at
  FF, 36.8 mW at the full-rate window, static drop 0.19% on VDD and 0.21%
  on VSS.
- `gj_top`: top run 15, `signoff run signoff/gj_top.toml --release`,
  SIGNOFF PASS (30 passed): setup +2.4 ps, hold +1.5 ps, 207.8 mW at the
  full-rate window, static drop 1.91% on VDD, 1.60% on VSS and 1.49% on
  VDDGJ.
- Every own check passes on the same databases: flat timing (setup
  +2.7 ps, hold +1.5 ps), the port windows of both levels, the routed
  checks, the drop of both levels, and the scan shift, capture, reset,
  slow-synchronizer and isolation simulations.

The stages ran in two parts, sections 11 and 12; no single `make signoff`
from an empty folder was run for this release. Its margins are thin (Open items).

Release 1.0 (commit ddb620e, tag v1.0) signed off an earlier RTL with two
faults, which the present RTL mends: a B or R response from before a reset
of the minimum length could be offered at the master's first `axil_aclk`
edge after it, and every queue clock gate stood open in capture. Its last
ECO, for that layout only, is kept in `eco/v1.0/last_eco.tcl` and runs as
`make top-last` in a checkout of ddb620e.

## Targets and results

Each figure names the run that gave it. Records are in `runs/`, and the run
table is `runs/runs.csv`. `WAYS` is 4.

| target | specification | measured | run |
|---|---|---|---|
| pass 1 rate, tuples per 1,000 cycles | 2,000 | 2,254 | testbench `test=workload`, CI step signoff-function |
| read-back rate, rows per 1,000 cycles | 2,000 | 2,000 | testbench `test=workload` |
| port-to-write latency | at most 7 cycles | assertion holds in all 10 runs | `make bench` |
| placed cells, all levels | about 105,000 (estimate) | about 155,000: partition 22,488 routed (x4), top 54,537 placed before its tree and about 65,000 with it | `doc/plan.rst` section 3, partition run 13 database, top rebuild |
| gj_part placed WNS at SS | within 45 ps of the period | -2.9 ps | `runs/runs.csv`, part_rev1 |
| gj_part sign-off setup WNS, every mode and corner | 0 ps | +20.9 ps | `runs/release.rst` section 12, partition run 18 |
| gj_part hold at FF | repaired to 14 ps | 14.7 ps | `runs/release.rst` section 12, partition run 18 |
| gj_part router markers, DRC, LVS, equivalence, rtl | clean | 0 markers, pass | `runs/release.rst` section 12, partition run 18 |
| gj_part static drop, ideal supplies, full-rate window | 0.3% | 0.19% VDD, 0.21% VSS | `runs/release.rst` section 12, partition run 18 |
| gj_part power, full-rate window | - | 36.8 mW | partition run 18 |
| gj_part utilization | 54% | 52.9% at global placement, 54.1% routed (frozen outline) | `make check-routed-part`, run 18 database |
| gj_part SLVT share | at most 25% | 22.2% routed | `make check-routed-part`, run 18 database |
| gj_part port register skew | 45.5 ps | 40.3 ps SS, 21.3 ps FF | `make check-skew-part`, run 18 database |
| gj_part scan shift simulation | every chain | 4 chains of 1,031 and 1,032 flops pass | `make sim-scan-part`, run 18 database |
| gj_top placed WNS at SS, flow constraints | within 45 ps of the period | -19.3 ps | `runs/runs.csv`, top_part_run8 |
| gj_top placed WNS at SS, capture | within 45 ps of the period | 0.0 ps | `runs/top_upright_placement.rst`, top_upright2 |
| gj_top placed WNS at SS, gates of 32 flops | within 45 ps of the period | -9.6 ps | `runs/runs.csv`, top_gate32 |
| gj_top placed WNS at SS, present floorplan | within 45 ps of the period | -209.6 ps global, 0.0 ps detailed | `runs/top_cts.rst`, section 7, t5 |
| gj_top clock tree stage | setup and hold met | setup -31.8 ps on 14 endpoints; hold TNS -989 ps, on AXI4-Lite registers | `runs/top_route.rst`, section 4 |
| gj_top port registers from the mean arrival, tree stage | 45.5 ps | -29.9 to +48.0 ps | `runs/top_route.rst`, section 4 |
| gj_top global route | no overflow | overflow 0 within 15 extra iterations | `runs/top_route.rst`, section 8 |
| gj_top detailed route | no marker | 0 markers (pins moved off the strap ends) | `runs/top_route.rst`, sections 7 and 8 |
| gj_top router markers, DRC, LVS, equivalence, RTL match | clean | 0 markers; DRC, LVS, equiv and rtl pass | `runs/release.rst` section 12, top run 15 |
| gj_top sign-off setup WNS, every mode and corner | 0 ps | +2.4 ps | `runs/release.rst` section 12, top run 15 |
| gj_top sign-off hold WNS | 0 ps | +1.5 ps | `runs/release.rst` section 12, top run 15 |
| gj_top slew, electrical | 320 ps | electrical 25 of 25 pass | top run 15 |
| gj_top port registers from the mean arrival | 45.5 ps | sign-off's port window 39.0 ps at SS; `make check-skew-top`: facing registers 32.9 ps (SS) and 31.6 ps (FF), partition port registers 30.3 ps | top run 15 and its database |
| gj_top clock slew at TT | 60 ps | 44.7 ps | top run 15 |
| gj_top static drop, full-rate window | 2% | VDD 1.91%, VSS 1.60%, VDDGJ 1.49% | `runs/release.rst` section 12, top run 15 |
| static drop of both levels x 1.25 | under 3% | VDD 2.39%, VSS 2.26%, VDDGJ 2.10% | `make check-drop-sum`, top run 15 and partition run 17 (the same drop as run 18) |
| flat timing, every mode, SS and FF | 0 ps | setup +2.7 ps at SS in func_off, +3.9 ps in func and capture; hold +1.5 ps (SS), +1.7 ps (FF) | `make flat-timing`, top run 15 database |
| gj_top gate-level simulation (gatesim) | every run | 24 of 24 | top run 15 |
| gj_top scan shift, capture, reset, isolation simulations | pass | all four pass: every chain shifts (2,228 s), four-pulse capture with the queue gates following their enables and their test enables low (2,316 s), reset (53 s), isolation (173 s) | top run 15 netlists |
| gj_top power, full-rate window | - | 207.8 mW | top run 15 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; survivor 13 proved equal while `scan_en` is low | `runs/mutants.rst`, `runs/mutant13_proof.rst` |
| line and branch coverage | 90% | passed | CI step signoff-function |

![Partition gj_part after routing](runs/gj_part_layout.png)

The partition after routing (sign-off run 15, release 1.0): its four SRAMs along the
sides and the logic between them, with its M5 wires. Via arrays, fillers
and taps are left out of both pictures, and each instance is drawn as its
outline.

## Status

Closed at release 1.1: both levels signed off from the present sources
with the release bars, and every own check passing on the same databases
(above). The closure rests on these measures (`runs/closure.rst`):

- Every partition output leaves a register: `sts_busy` is loaded with the
  next state of the flags it covers, and the output queue has a registered
  head counted in `in_ready`'s credit rule.
- The divider's reset history is out of the scan chains and cleared while
  `scan_en` is high, so a capture gives four pulses with lite_clk rising at
  the first and third whatever the loaded pattern.
- The top's tree taps each partition's clock gate by the partition's port
  register insertion from its hand-off, and holds the top's registers that
  face the partitions to the port window.
- The top keeps cells out of the rows in the partitions' grid margin and
  has a denser upper grid (M7 every 5.4 um, M8 and M9 1.8 um every 9.0 um).
- The fix round gives every output more than 100 um from its buffer a
  repeater halfway along the wire (cb19d14). The spill output's 121 pins
  on the south edge lie 100 to 277 um from their buffers.
- The last ECO's 17 named swaps mend the last misses and the thinnest
  margins of flat timing and of the port window on the threshold-voltage
  round's database (`flow/gj_top/last_eco.tcl`, `runs/release.rst`,
  sections 11 and 12).

Open, though met: the top's margins are thin (sign-off setup +2.4 ps and
hold +1.5 ps, flat timing setup +2.7 ps and hold +1.5 ps, after the clock
uncertainty), and the items at the end of this file.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the plan's review is `doc/design_review.rst`, the
test plan is `doc/test_plan.rst`, the integration datasheet is
`doc/integration.rst`, and the Murphi and Python models are described in
`doc/models.rst`.

The RTL is frozen at commit 5d2dc80. The freeze was reopened for four
changes, each for a report: the registered partition outputs (2eb8bcd, top
run 6's setup report and review DR-20), the divider in capture (cd9bc03,
the failing `sim-capture-top` and reviews DR-18 and DR-19), the
partition's state register kept in its encoding by synthesis (922b57d,
partition run 12's rtl check), and the AXI4-Lite clear and the queue gates'
test enable (5d2dc80, reviews DR-23 and DR-24). Any later RTL change needs a reason from a
report, a review or a failing test, named in its commit.

The unit comes to about 155,000 placed cells with 20 SRAMs, against the
scope's estimate of about 105,000 (four partitions of 22,488 cells and a
top of about 65,000 with its tree). The specification's size section
(`doc/plan.rst`, section 3) gives the accounting by unit. Most of the top is
register queues whose depths follow from the read-back rate, and three
ways cannot hold the top's floorplan. Nothing was added or removed to move
the count.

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
| `make handoff` | both levels' hand-off views, each read back by a tool that uses it (`doc/integration.rst`) |
| `make part-vt` | the partition's hold swaps on its second ECO round (its default finish) |
| `make top-vt` | the threshold-voltage round on the fix round's database (the default finish) |
| `make TOP_FINISH_FROM=fix top-handoff` | the top finished from another stage (`fix`: the fix round, `drv`: the slew round, `route`: the routed database, `eco`: the ECO round) |
| `make signoff` | both levels from the sources to GDS, their sign-off runs and the own checks (about ten hours for release 1.0, outside CI; `runs/release.rst`) |
| `make mutant13-proof` | formal proof for the surviving queue-gate mutant (`mutant13-proof-bad` shows it failing on other mutations) |
| `make part-survivors-proof` | formal proofs for the five surviving control mutants of partition run 13 (`part-survivors-proof-bad` shows each failing on a bad input) |
| `make sim-checks`, `make check-phys` | own simulation and physical checks on the final netlists and databases |

## Required tools

- `signoff`, the machine's sign-off command, judges every level
  (`signoff/gj_part.toml`, `signoff/gj_top.toml`). Only its SIGNOFF PASS
  counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
  Yosys, Verilator 5, Icarus Verilog, KLayout and Python 3.

## Open items

- The top's margins are thin: setup +2.4 ps and hold +1.5 ps in top run
  15, after the clock uncertainty. A flat timing session at FF in func
  that listed every endpoint under 8 ps of hold (the flow's hold margin),
  run outside the make targets on a netlist with the last ECO's swaps,
  found 366, 237 of them between 6.5 and 8 ps (`runs/release.rst`, section
  12). The port buffers of the spill output still sit
  beside the spill unit at the north, with a repeater halfway down to the
  pin since cb19d14; placing them at the pins would take a new placement.
  The spill inputs `s_spill_tvalid` and `m_spill_tready` climb the
  channels from the south edge to registers in the north strip, and their
  paths hold the top's last setup picoseconds.
- Release 1.0's last ECO, 13 named swaps for the misses of top runs 9
  and 12, is kept in `eco/v1.0/last_eco.tcl`. It runs as `make top-last`
  in a checkout of ddb620e, on that layout only, and the present build
  does not call it. One of its swaps (partition 3's clock gate to SLVT)
  had moved the mean arrival that flat timing's output budgets count
  from.
- The fix round's last report lists 3 pins over its own 300 ps slew
  target at SS: `u_part2/in_count[21]` at 406.0 ps and `in_count[7]` at
  337.9 ps (partition pins, whose Liberty view sets no limit) and
  `place10411/A` at 301.8 ps, read before the threshold-voltage round.
  Sign-off's electrical check passes (25 of 25 in top run 15), and flat
  timing, which carries those slews into the partition, passes.
- The fix round found cells by name where the tree builder's names hold
  brackets and slashes, and stopped twice on the rebuilt top before it
  was changed to find them by object (`runs/release.rst`, section 4).
- The hand-off targets depend on the sources' dates, so each fresh clone
  writes the hand-off views again, about 10 min a resume.
- The fix round routes every signal net twice (86 min at eight threads),
  because its hold repair needs the extracted wires of its new clock
  buffers; with the output repeaters it took 75 min at eight threads in
  the release build.
- The spill buses' pins fill every M5 track of the channels at the south
  edge. Each detailed route of the top spends most of its time in a few
  tiles there (x = 303.4 to 303.8 um), about 6 min an iteration on one
  thread, before they come clean (19 iterations in the route stage).
- `m_spill_tready` and `s_spill_tvalid` reach clock gate enables from the
  south edge, 150 to 190 um away, and the gates take the clock a tree level
  before the port registers; those enables missed setup by up to 61 ps.
  The fix round swaps such gates for their SLVT twins and puts repeaters on
  long wires, and top run 9 met setup in every mode and corner.
- Flat timing, the threshold-voltage round and sign-off read hold at FF in
  shift mode differently for the AXI4-Lite inputs (-7.6 ps, no miss, and
  -3.3 ps on top run 9's database), because their port references differ.
- The partition's utilization is 52.9% at global placement, under the
  specification's 54%. With its outputs registered the netlist has less
  area, and the outline stays at the 92.448 um frozen with the RTL, because
  the top's 1.5 to 1 outline with upright staging SRAMs and channels of at
  most 12 um cannot hold a narrower partition (`runs/part_signoff.rst`,
  section 12). The floorplan check judges the frozen outline and the upper
  bound, and prints the shortfall.
- `make check-skew-top` now adds the partition's insertion from an ideal
  edge at `clk` (160.5 ps at SS, a second run of `check-skew-part` that
  reads the constraints without their driving cells), because the top's
  arrival at the partition's pin already holds its clock gate's delay. It
  had added the insertion with the BUFx2 driving cell (207.0 ps).
- The model writer makes no AXI4-Lite arcs, because `lite_clk` is
  generated inside the block. The model sessions now define it on
  `axil_aclk` as well and shift those arcs by the port's arrival
  (`flow/handoff.tcl`). The top's hand-off views of top run 10's database
  were written with this and `make top-readback` reads every one of them
  back. The models' clock-to-output arcs are up to 43 ps optimistic
  for hold at both levels against flat timing (`doc/integration.rst`,
  section 10).
- The rebuilt top's tree stage inserted 8,673 hold buffers for 3,214
  endpoints, nearly all clk to clk and real at FF: registers behind clock gates
  arrive about 76 ps after the free ones, and short paths from free to
  gated registers, most of them scan paths, lose that much
  (`runs/closure.rst`, section 9).
- At the top a single missed cycle of `sts_busy` does not show in the
  bench's results: the drain waits two cycles after every handoff and four
  idle cycles. The RTL's assertion and the partition unit bench's
  `drain_race` case catch it.
- One random start catches a register without its reset only if that
  start sets the register (`STATUS.OVERFLOW` passes with the seed that
  `reset_phase` uses; `doc/test_plan.rst`, section 6). The bench holds 12
  runs, the sign-off tool's limit, so further cases go inside existing runs.
- The partition's detailed routing and ECO reroute were not exactly
  repeatable at a pinned thread count in earlier builds. The release build
  repeated the partition's stages of part_rev1 exactly through detailed
  routing (`runs/release.rst`, section 2), and the hold swaps stage gave
  the same netlist twice.
- The read-back rate runs at the stream's exact peak. The cycle model loses
  up to 19 cycles in 20,000 in rare arrival patterns (`runs/readback_rate.rst`).
- Partition run 13 caught 15 of 20 control mutants (limit 70%). The five
  survivors pass every bench run. `make part-survivors-proof` proves each
  equal at the partition's ports as the top drives them in functional mode
  (k-induction or PDR on module miters, under rules proved on the whole
  partition), and `make part-survivors-proof-bad` shows each proof failing
  on a bad input (`runs/part_survivors_proof.rst`). Test mode and the
  cycles before the first reset are not covered, and the step from the
  modules' outputs to the partition's ports is read from the RTL.
- Two mutants of the top's draw survive (`runs/mutants.rst`). One lets a way write in the
  cycle of a clearing write, which the interface rules out and a proof on
  the partition confirms. The other inverts clk at one queue clock gate. It
  is proved equal at the queue's ports while `scan_en` is low, and
  differs only in scan shift, after which the interface leaves the streams
  undefined until a reset (`make mutant13-proof`, `runs/mutant13_proof.rst`).
- The threshold-voltage round's FF sessions in shift and capture mode take
  an earlier port reference than sign-off, because OpenSTA passes no
  rising edge through a clock gate whose SE is held at 1.
- The fix round gives sinks whose clock slew is over 55 ps at SS a leaf
  buffer of their own, and judges the port window before it adds them, not
  after. In this build one such buffer put 11 registers facing partition 2
  56.4 ps after the mean arrival against 45.5 ps; the last ECO names it,
  its gate and a tree buffer for their SLVT twins (32.9 ps). A new fix
  round can meet the same case elsewhere, which `make check-skew-top`
  shows.
- The AXI4-Lite handshake and response registers and their two clear
  chains, 11 flops, are out of the scan chains, because the kit has no
  scan flop with an asynchronous clear, so scan test does not reach them.
- In RTL simulation the asynchronous clear acts where it rises, and a clear
  that is high from time 0 never does. With both pins low from time 0 and
  random register contents, Verilator kept a stale response in 24 of 240
  starts, where the cells clear on the level. The testbench's random start
  therefore holds the pins high for two `clk` edges first (40 seeds, no
  failure). The gate-level reset check starts unknown with the pins
  falling from unknown, which the project's level-sensitive cell model
  clears.
- A synchronizer that takes a cycle more is simulated on the RTL alone
  (`make sim-reset-slow-sync`, which forces the output of `gj_reset`'s
  synchronizers one `clk` edge late), from a defined state and with
  responses waiting. The four-state start and the netlists run with the
  synchronizers as built, and the two-flop clear chains are not slowed.
  With the core synchronizer slow, `lite_rst` is set at the clk edge at
  which the clear lets go (core reset, `lite_clk` falling at the reset's
  first edge), so that case has no cycle to spare.
- The tvalid gates on `m_spill_tlast` and `m_result_tlast` change nothing
  in two-state simulation, because a queue head reloads whenever it is
  free. Only the four-state reset check (`sim-reset4`) sees them, so a
  mutant that removes one survives the sign-off tool's mutant runs.
- The flow constraints give `scan_en` a second core cycle for setup, because
  the tester changes it only during shift, whose period is 10 ns. The
  sign-off modes hold it by case analysis instead
  (`constraints/gj_top_flow.sdc`).
