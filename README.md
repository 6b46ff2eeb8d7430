# tsmon

tsmon is the compliance monitor for one 40 Gb/s MPEG-2 transport stream in the
stream-analyzer chip, which carries two of them, one per probe port. It takes
four bonded 64b/66b lanes from the SerDes PHYs, deskews them into one packet
stream, parses every packet, runs the T-STD buffer model for 1,024
elementary streams, and reports errors and erroring packets on two 64-bit
AXI4-Stream ports. A 16-bit register ring configures it. The block is
hardened flat in ASAP7 at a 1.125 GHz core clock with 14 SRAM macros on an
L-shaped outline, whose north-east notch holds the chip PLL.

![Routed tsmon, run r16 after ECO](doc/layout.png)

The picture shows the routed layout of run r16 after its ECO: macros in dark grey, the
PLL notch in sand, clock tree buffers in black, and cells coloured by unit
where synthesis kept their names (lanes green, context engine red, parser
blue, capture teal, event queue orange, register file purple). Cells whose
names synthesis did not keep, and the buffers that repair added, are light
grey. Fill is left out.

## Status

The block is **not signed off**. The latest run, r16 (`runs/r16-eco-clock-and-shift.rst`),
took the current flow from the floorplan that ends the row under the notch
through routing, an ECO that repairs clock slew on the taps' nets and hold in
shift, and GDS. Its ECO's extracted timing misses setup by 32.5 ps at SS on
one endpoint and shift hold by 2.6 ps at FF on 11; functional hold is met. Its
own checks pass except the clock tree: `core_clk` reaches 370.0 ps of
insertion and 89.8 ps of skew at SS (bounds 350 and 80 ps), and five clock
pins are over the 60 ps slew limit, because r16's routed clock nets came out
slower than r14's on the same tree. The table below still gives run r14's
sign-off figures, the last full sign-off run (`runs/r14-current-rtl-routed.rst`),
which ended SIGNOFF FAIL with 24 checks passed. Every miss is listed with its
figure in `signoff/pending`.

| Target (specification) | Bound | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.8 ps | r14 sign-off after ECO: setup -3.7 ps on 6 endpoints (-38.3 ps on 26 before the ECO) | r14 |
| Hold, every mode and corner | met | r14 sign-off after ECO: func met at every corner; shift -8.0 ps at FF on 13 ring inputs | r14 |
| Routing, DRC, LVS | no overflow, no marker | r14: 0 overflow, 0 router violations before and after the ECO; DRC and LVS passed after it | r14 |
| Power and IR drop | IR drop 3% | r14: 120.7 mW on the workload (77.4 mW of it the SRAMs' estimate); VSS drop 4.36% under the notch, whose row the floorplan now ends | r14 |
| Throughput | at most 24 core cycles a packet | 23.81 | bench workload, CI |
| Lane stamps at 0 and 32 blocks of skew, +-100 ppm | within one 27 MHz tick | within one tick in both lane-skew runs (`make skew_runs`, skew_32 corrected 0128 on every lane) and in the lanes unit bench's constructed case `two_tick` | bc393c1, 4e19a7e |
| Gray buses, 120 bits | each bit 800 ps, each bus 250 ps bit to bit | worst bit 263.7 ps and worst bus 154.1 ps at SS, every bus met at SS, TT and FF | r14 after ECO, `make gray_bus` |
| Clock skew, every domain | 80 ps | after ECO: core 57.2 ps (SS), 52.7 (TT), 51.4 (FF); lanes at most 29.4, ring 5.6; `scan_clk` 65.7 (SS); sign-off 60.1 ps | r14, `make clock_tree` |
| Clock insertion, every domain | 350 ps, lanes 250 ps | after ECO: core 342.6 ps (SS), 280.2 (TT), 249.0 (FF); lanes at most 135.7, ring 144.4; `scan_clk` 347.4 (SS) | r14, `make clock_tree` |
| Clock-pin slew | 60 ps | after ECO: 11 core pins over at SS, 4 at TT, 5 at FF, worst 82.5 ps (branch inputs on one tap's net); lanes and ring none; sign-off's clock-slew item passed: missed | r14, `make clock_tree` |
| Instances | about 50,000 | 95,418 cells at synthesis, 102,856 standard cells in the final layout after ECO, without taps and fill | r14 |
| Utilization over the L | 53% | 51.9% after ECO | r14 |
| SLVT share | at most 35% of cells | 3.4% after ECO | r14 |
| Scan | eight chains, shifted on the final netlist | 8 of 8 chains flushed from two random states | r11, `make scan_shift` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only lock,design,bench,coverage,mutants` on the tree of 4e19a7e |
| Coverage | 90% of lines and branches | 98.2% of lines, 95.5% of branches | CI of d750b9e |

The hand-off is done when sign-off passes, the Gray-bus report meets its bound
on every bus, and the lane-skew runs pass. Sign-off has not passed (run r14's
routed database ended SIGNOFF FAIL). The Gray-bus report met its bounds on
every bus at SS, TT and FF on r14's layout after ECO (`make gray_bus` on
`build/r14e`). The lane-skew runs `skew_0` and `skew_32` pass on the current
RTL (`make skew_runs` on the tree of 4e19a7e: stamps within one tick, 0
errors).

The size is about twice the specification's estimate: the context engine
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
the lanes unit bench's `two_tick` case, two ticks apart). Any further change to
`rtl/` must do the same.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command installed
on the machine, which judges every check), Yosys 0.69 with `read_slang`,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, Python 3, and the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/tsmon.toml --only lock,design,bench,coverage,mutants`
beside the flow through global placement with placed timing in both modes (it
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply) and the scan stitching, then
`signoff run --early` on the placed database, and `make check chains`, which
hold the placed design and the flow settings to the floorplan and scan
targets. From a clean clone with an empty HOME it took 22 min at 9f8c583 on
this machine, niced beside a full sign-off run (16 min 54 s at e82c258 beside
lighter jobs).

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner into `build/flow/synth.v` |
| `make floorplan` | L outline, scan flops, pins, macros, taps and power grid |
| `make place` | timing-driven global placement, port buffers, electrical repair, detailed placement |
| `make timing` | placed timing of both modes into `build/flow/reports/` |
| `make scan` | eight scan chains stitched by location |
| `make cts` | clock trees, scan clock balance, chains reordered by clock leaf, setup repair at SS and hold repair at FF, then hold repair in shift |
| `make groute` | global routing on M2 to M7 with repair on its estimates |
| `make droute` | detailed routing |
| `make eco` | ECO on the routed database: slew, capacitance, setup and hold repair, then global and detailed routing again |
| `make finish` | fill, final database, DEF, netlist and extracted parasitics |
| `make gds` | GDS from the final DEF and the kit's cell layouts |
| `make views` | hand-off views: LEF abstract, pin order, SS and FF timing models, stand-alone SDCs, netlist, SPEF and GDS, each read back |
| `make clock_tree` | insertion, skew, slew and level delays of every clock at SS, TT and FF |
| `make gray_bus` | the Gray-bus report at SS, TT and FF |
| `make skew_runs` | the lane-skew runs of the top-level testbench |
| `make scan_shift` | a pattern flushed through every chain of the final netlist |
| `make check` | floorplan targets on the placed database |
| `make chains` | the scan chains as stitched |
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

## Known weaknesses

- The EB leak is not split at a removal deadline, so an EB error can be
  missed in the interval, never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train the drift
  estimate, so only the engine unit bench covers it, not the top-level bench.
- The engine has no interlock on the program table for descriptors closer
  than the parser sends them; the context engine document states the input
  rule for faster sources.
- Two mutants survive the top-level bench: the reset value of lane 0's
  write-pointer synchronizer and capture's read in the cycle of an overwrite.
  Neither can be aimed at from the ports; the lanes and capture unit benches
  kill them, and the unit documents give the reasons. Sign-off runs the
  top-level testbench alone, so they count as survivors.
- A stop of a lane clock shorter than four blocks is only seen at the next
  marker.
- The block is flat, so the specification's flat timing across a hierarchy
  does not apply.
