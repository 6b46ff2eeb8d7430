# tsmon

tsmon is the compliance monitor for one 40 Gb/s MPEG-2 transport stream in the
stream-analyzer chip, which carries two of them, one per probe port. It takes
four bonded 64b/66b lanes from the SerDes PHYs, deskews them into one packet
stream, parses every packet, runs the T-STD buffer model for 1,024
elementary streams, and reports errors and erroring packets on two 64-bit
AXI4-Stream ports. A 16-bit register ring configures it. The block is
hardened flat in ASAP7 at a 1.125 GHz core clock with 14 SRAM macros on an
L-shaped outline, whose north-east notch holds the chip PLL.

![Routed tsmon, run r30 of e50547c](doc/layout.png)

The picture shows the routed layout of run r30: macros in dark grey, the PLL
notch in sand, clock tree buffers in black, spare gates in magenta and spare
flip-flops in dark purple, and cells coloured by unit where synthesis kept
their names (lanes green, context engine red, parser blue, capture teal,
event queue orange, register file purple). Cells whose names synthesis did
not keep, and the buffers that repair added, are light grey. Fill is left
out. `scripts/layout_boxes.tcl` and `scripts/layout_picture.py` draw it from
the final database.

## Status

The current RTL, commit e50547c, is **signed off** on its layout, run r30
(`runs/r30-clean-checkout.rst`). e50547c mends design review S14: an
operation without a reserved event queue entry no longer issues in the cycle
after another one, so no record is pushed into a full queue. A fresh clone of
e50547c with an empty build folder ran `make signoff SIGNOFF_FLAGS=--record`
once, from synthesis to sign-off: 0 overflow, 0 router violations, the ECO
met every check on the routed wires (worst clock pin 52.3 ps at SS), and the
sign-off ended **SIGNOFF PASS** (28 checks passed, in 105 min beside the own checks). The own checks passed (7 of
7) in a second `make -k own_checks` started beside the sign-off on the same
final layout. The release bars (`signoff run --release`) have not run on
this layout, so it is not a release. The previous signed-off layout is that
of d8961a3's RTL (run r29, with the flow of a20d0eb).

The last release is 1.2, commit a47aa2d (run r25, `doc/release-1.2.rst`), a
metal-only ECO on release 1.1's layout. Release 1.1 is commit 31d0237 (run
r22) and release 1.0 commit 38121a4 (run r21). `signoff/pending` holds only
the project's own `placed_instances` row.

How to build each: clone the repository, check out the commit and link
`build` to an empty folder. For release 1.0 or 1.1, for 117f238, for run
r29's layout at a20d0eb (or a later commit up to 08be5c5), or for the current
layout (run r30) at e50547c or later, run `make signoff`. For release 1.2 run `make release_1.2` at commit a47aa2d (or
906e921), which builds release 1.1's layout first, applies
`eco/still_limit.patch` to a copy in `build/release-1.2`, and leaves the
ECO's layout in `build/release-1.2/build/eco`. Release 1.2's database is
read back from DEF, so its spare gates and tie cells are not dont_touch, and
an ECO that starts from it must set them again first (`doc/integration.rst`,
Release 1.2). From 6749ee8 on, `eco/` is outside the build and CI.

The table gives the targets on the layout of run r30.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.8 ps | setup +10.6 ps (registers, `u_engine.c4_cc_state_next[1]`; outputs +32.3 ps at `evt_tdata[5]`), 79,796 endpoints timed | r30 sign-off |
| Hold, every mode and corner | met | +3.3 ps worst (`func` at FF, `u_engine.banks[3].timing_bank.macro/wd_in[47]`), +5.3 ps (`shift` at FF), +15.3 and +15.6 ps (TT), +23.6 and +29.5 ps (SS) | r30 sign-off |
| Routing, DRC, LVS | no overflow, no marker | 0 overflow, 0 router violations in the detailed route and the ECO's route; `routing`, `drc` and `lvs` passed | r30 global route and sign-off |
| Power and IR drop | IR drop 3% | 120.2 mW on the workload (the SRAMs' share an estimate); 2.44% (17.1 mV) on VDD, 2.32% (16.2 mV) on VSS | r30 sign-off |
| Throughput | at most 24 core cycles a packet | 23.81 | bench workload, r30 sign-off |
| Lane stamps at 0 and 32 blocks of skew, +-100 ppm | within one 27 MHz tick | within one tick in both lane-skew runs (`make skew_runs`, 0 errors) and in the lanes unit bench's constructed case `two_tick` | r30 own checks; lanes bench at dc5fb4b |
| Gray buses, 120 bits | each bit 800 ps, each bus 250 ps bit to bit | worst bit 268.2 ps and worst bus 113.3 ps at SS; every bus met at SS, TT and FF | r30, `make gray_bus` |
| Clock skew, every domain | 80 ps | core 49.8 ps at SS, 42.0 (TT), 38.8 (FF); lanes at most 36.7 (`rx_clk2`), ring 19.3; `scan_clk` 58.2 at SS; sign-off's port skew passed (`core_clk` 20.5 of 44.4 ps) | r30, `make clock_tree`, sign-off |
| Clock insertion, every domain | 350 ps, lanes 250 ps | core 314.3 ps at SS, 251.4 (TT), 219.4 (FF); lanes at most 138.4, ring 147.5; `scan_clk` 319.7 at SS | r30, `make clock_tree` |
| Clock-pin slew | 60 ps | 52.3 ps at SS (`clock_tap_001_4/A`), 49.1 (TT), 49.0 (FF) | r30, `make clock_tree` |
| Instances | about 50,000 | 97,483 cells at synthesis (105,460 placed by sign-off's count), 104,986 standard cells in the final layout without taps and fill, spare cells included | r30, sign-off and `make final_layout` |
| Utilization over the L | 53% | 52.6% | r30, `make final_layout` |
| SLVT share | at most 35% of cells | 3.3% (3,497 of 104,986) | r30, `make final_layout` |
| Scan | eight chains, shifted on the final netlist | 8 of 8 chains flushed from two random states, and again with scrambled SRAMs and random functional inputs | r30, `make scan_shift` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control (survivors under Known weaknesses) | r30 sign-off |
| Coverage | 90% of lines and branches | 98.0% of lines, 95.4% of branches | r30 sign-off |
| Bond drop on a lane clock stop of 3 words or more (specification, Bond limits) | at once: 33 core cycles after the lane's last edge, 26.13 ns from the bench's stop point | 24.39 to 25.14 ns for every stop of 3 words or more; a stop of 2 words at the next marker group (6.60 us) | r26 sign-off, `lane_stop` |

The hand-off is done when sign-off passes, the Gray-bus report meets its bound
on every bus, and the lane-skew runs pass. On r30's layout all three hold:
SIGNOFF PASS, the Gray-bus report met its bounds on every bus at SS, TT and
FF (`make gray_bus`), and the lane-skew runs `skew_0` and `skew_32` passed
with 0 errors (`make skew_runs`).

The size is about twice the requirements' estimate of about 50,000 placed
instances, and close to the specification's corrected estimate of about
100,000 (specification, Area and power). The context engine
alone maps to about 40,000 cells, because it carries every operation's fields
through its eleven stages, and the register file keeps 32 PID rules and 16
profiles in flip-flops. Run record `runs/r01-first-synthesis.rst` has the
breakdown.

## RTL freeze

The RTL was frozen at commit b6a1ac7. Four later changes name their reason
in the commit message: the register file's status select and select arrays
(567c1f3, from r11's sign-off setup path and rtl check), and the bond rules
for a stopped lane clock (4b4663e, from a review case and the failing
`lane_stop` bench run), and the lane stamps' single rounding (bc393c1, from
the lanes unit bench's `two_tick` case, two ticks apart). After release 1.2
came five more: the still limit of release 1.2 taken into the sources (6749ee8), the
T-STD buffer inputs (4439361), the sweep held off by a waiting packet
(899f915), the LANE_STAMP halves written in one cycle (2cb57dd) and the core
reset taken into the ring node through a synchronizer (aaf674a), each from a
failing input (design review, S6 to S9). After 117f238, the limits compared
in two halves (b4afb8c) came from a ring write that gave a false delay
(design review, S10), and the order of bytes in TB from a missed TB
overflow and a false EB overflow (design review, S11). After 021505a, the
bounded wait of a sweep for a free event queue entry and the EB value of a
section stream's records (d8961a3) came from false TB overflows after an event
port stall and a wrong EB_MODEL_LIMIT value (design review, S12 and S13).
After 08be5c5, the rule that an operation without a reserved event queue
entry never issues in the cycle after another one (e50547c) came from a sweep
record lost in a full queue after a port stall (design review, S14). Any
further change to `rtl/` must do the same.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command installed
on the machine, which judges every check), Yosys 0.69 with `read_slang`,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, Python 3, and the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/tsmon.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement (it stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply); once the placed database is there, `signoff run --early`
on it, the placed timing in both modes, `make check` (the placed design and
the flow settings against the floorplan targets) and the scan stitching with
`make chains` run side by side. From a clean clone with an empty HOME it took
22 min 43 s at d5fbd24, beside run r30's placement and clock tree, and
14 min 7 s at 0f6912e, beside run r29's ECO stage; earlier commits took 12 to
30 min. Synthesis and placement set that time.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner into `build/flow/synth.v` |
| `make floorplan` | L outline, scan flops, pins, macros, taps and power grid |
| `make place` | timing-driven global placement, spare cells, port buffers, electrical repair, detailed placement |
| `make timing` | placed timing of both modes into `build/flow/reports/` |
| `make scan` | eight scan chains stitched by location |
| `make cts` | clock trees, scan clock balance, chains reordered by clock leaf, setup repair at SS and hold repair at FF, then hold repair in shift |
| `make groute` | resistance-aware global routing on M2 to M7, repair on its estimates and upsizing of slow drivers on near-critical paths |
| `make droute` | detailed routing |
| `make eco` | ECO on the extracted routed database: splits a clock net whose slew is within 8 ps of the 60 ps limit and stops on any other clock pin over it; up to three rounds of slew, capacitance, setup and hold repair (shift hold by delay cells) with incremental global routing, then one full detailed route (`flow/eco_route.tcl`) and extraction with the slack after (`flow/eco_check.tcl`), each in a session of its own |
| `make finish` | fill, final database, DEF, netlist and extracted parasitics |
| `make gds` | GDS from the final DEF and the kit's cell layouts |
| `make views` | hand-off views: LEF abstract, pin order, SS and FF timing models, stand-alone SDCs, netlist, SPEF and GDS, each read back |
| `make clock_tree` | insertion, skew, slew and level delays of every clock at SS, TT and FF |
| `make gray_bus` | the Gray-bus report at SS, TT and FF |
| `make skew_runs` | the lane-skew runs of the top-level testbench |
| `make scan_shift` | a pattern flushed through every chain of the final netlist |
| `make check` | floorplan targets on the placed database |
| `make chains` | the scan chains as stitched |
| `make spares` | the spare cells on the placed database: kinds, ties, and the distance from every register to the nearest spare of each kind |
| `make reset_check` | four-state simulation in Icarus: no control output unknown after reset |
| `make signoff` | the full `signoff run`, then the project's own checks (`make own_checks`) |
| `make ci` | what CI runs |

A stage reruns when the content of its inputs changes. `build/` holds every
output; link it to a cache folder if you like.

The unit benches run with `tests/unit/NAME/run.sh` (engine, lanes, parser,
regs, events), and `python3 model/generate_cases.py` rebuilds the bench
cases in `tests/cases/` from the reference model. `python3 model/selftest.py`
checks the model itself.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tsmon.sv` is the top |
| `macros/` | simulation models of the five SRAM macro kinds |
| `tb/` | the top-level testbench |
| `tests/unit/` | unit benches of the engine, lanes, parser, register ring and event queue |
| `tests/cases/` | bench cases generated by the reference model |
| `model/` | the reference model and the case generator |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, floorplan, pins, macros, power grid, taps, scan, placement, clock tree, routing, ECO, finish and view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the release 1.2 patch and the ECO's scripts (`doc/eco-1.2.rst`); they are outside this build and CI, and run with `make release_1.2` at commit 906e921 |

## Known weaknesses

- TB places the elementary stream bytes of two packets only. A packet that
  arrives while elementary stream bytes of the packet two before it are still
  in TB drops those bytes from the model, marks the pending units merged and
  raises EB_MODEL_LIMIT once, so an MB or EB error of those units can be
  missed (context engine document, Buffer model).
- The error bit of the answer to an access that the core acknowledged just
  before a core reset is 0 or 1 (register document, Reset behaviour, the
  `core_rst_n` row).
- In RUN, a lane that holds 48 words or more at a marker group skips that
  group's stamp loads, so the lane stamps keep the previous group's values for
  one marker period. The bench runs peak at 44 words at 32 blocks of skew, so
  only a skew beyond the specification's can reach it.
- The top-level test of a packet left waiting in the parser checks a sweep
  record by the residence limit, not the EB underflow of a late removal, and
  no bench run sends a slow stream with evenly spaced words.
- The EB leak is not split at a removal deadline, so an EB error can be
  missed in the interval, never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train the drift
  estimate, so only the engine unit bench covers it, not the top-level bench.
- The engine has no interlock on the program table for descriptors closer
  than the parser sends them; the context engine document states the input
  rule for faster sources.
- Sign-off's draw over all modules has two survivors of the top-level bench
  at e50547c (one at d8961a3, two on r26's layout). The reset value of lane
  0's write-pointer synchronizer cannot be aimed at from the ports, and the
  lanes unit bench kills it. Bit 16 of the program table's held arrival
  stuck at 1 is read only by a packet held one cycle after a gap descriptor,
  and no top-level case shows it; the engine unit bench's `test_held_pcr`
  kills it. On r26 capture's read in the cycle of an overwrite survived too,
  and the current RTL's draw no longer picks it. The unit documents give the
  reasons. Sign-off runs the top-level testbench alone, so they count as
  survivors.
- Two mutants of sign-off's control draw in deskew survive the top-level
  bench: the `!restart` and the `state == ALIGN || expected_s1` terms of the
  raw marker stamp's load, each stuck at 1. A marker that only a mutant keeps
  reaches the ports only through the serial multiply and moves one lane's
  stamp by less than two ticks, which the top-level stamp check, without an
  absolute time reference, does not see. The lanes unit bench's scenario
  `stray_marker` kills both (lanes unit document, Mutants).
- Two mutants of sign-off's control draw survive the top-level bench, both
  in the context engine's hazard logic: the same-context term of
  `packet_blocked` stuck at 0, which the engine unit bench kills, and the
  context compare of `sweep_forward` stuck at 1, which is equivalent at the
  engine's ports because a sweep never issues with a bank operation in C9
  (`sweep_issue.sby`). The context engine document gives both.
- A lane clock that stops for 2 blocks or fewer is seen only at the next
  marker group, up to 13.1 us later, and the bond returns one marker period
  after that.
- The block is flat, so the specification's flat timing across a hierarchy
  does not apply.
