# tsmon

tsmon is the compliance monitor for one 40 Gb/s MPEG-2 transport stream in the
stream-analyzer chip, which carries two of them, one per probe port. It takes
four bonded 64b/66b lanes from the SerDes PHYs, deskews them into one packet
stream, parses every packet, runs the T-STD buffer model for 1,024
elementary streams, and reports errors and erroring packets on two 64-bit
AXI4-Stream ports. A 16-bit register ring configures it. The block is
hardened flat in ASAP7 at a 1.125 GHz core clock with 14 SRAM macros on an
L-shaped outline, whose north-east notch holds the chip PLL.

![Routed tsmon, run r11](doc/layout.png)

The picture shows the routed layout of run r11: macros in dark grey, the
PLL notch in sand, clock tree buffers in black, and cells coloured by unit
where synthesis kept their names (lanes green, context engine red, parser
blue, capture teal, event queue orange, register file purple). Cells whose
names synthesis did not keep, and the buffers that repair added, are light
grey. Fill is left out.

## Status

The block is **not signed off**. Run r11 took the full-size design through
scan stitching, clock trees, global and detailed routing, fill and GDS, and
the full `signoff run` in both modes at SS, TT and FF ended with SIGNOFF FAIL:
22 checks passed (among them bench, gatesim, equiv, structure, placement,
routing, drc, lvs, power and ir), and rtl, crossings, slack, clocks,
electrical and constrained failed. The crossing entry has since been mended.
Every miss is listed with its figure in `signoff/pending`, and
`runs/r11-first-full-pass.rst` describes the classes.

| Target (specification) | Bound | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 888.8 ps | setup -15.8 ps on 15 endpoints (sign-off); +113.8 ps at TT | r11, 386bb75 |
| Hold, every mode and corner | met | -0.9 ps on one endpoint at FF in func; -191.8 ps on 85 endpoints in shift | r11, 386bb75 |
| Routing, DRC, LVS | no overflow, no marker | 0 overflow, 0 router violations, DRC and LVS passed | r11, 386bb75 |
| Power and IR drop | IR drop 3% | 113.3 mW on the workload, 2.43% drop (17.0 mV); SRAM power is an estimate | r11, 386bb75 |
| Throughput | at most 24 core cycles a packet | 23.81 | bench workload, CI |
| Lane stamps at 0 and 32 blocks of skew, +-100 ppm | within one 27 MHz tick | within one tick in every run; `make skew_runs` passes | r11 sign-off bench, 386bb75 |
| Gray buses, 120 bits | each bit 800 ps, each bus 250 ps bit to bit | worst bit 238.9 ps and worst bus 147.8 ps (SS); 164.0 and 100.4 (TT); 122.2 and 73.8 (FF) | r11, `make gray_bus` |
| Clock skew, every domain | 80 ps | lanes at most 42.1 ps, ring 3.6 ps; core 91.1 ps (SS), 83.5 (TT), 82.3 (FF): missed; `scan_clk` 300.4 ps (SS): missed | r11, `make clock_tree` |
| Clock insertion, every domain | 350 ps, lanes 250 ps | lanes at most 171.8 ps, ring 126.7 ps; core 418.6 ps (SS): missed, 330.7 (TT), 286.3 (FF); `scan_clk` 571.6 ps (SS): missed | r11, `make clock_tree` |
| Instances | about 50,000 | 110,775 standard cells in the final layout (97,741 at synthesis) | r11, 386bb75 |
| Utilization over the L | 53% | 52.9% of the L in the final layout, without fill | r11, 386bb75 |
| SLVT share | at most 35% of cells | 2,361 of 110,775 (2.1%) | r11, 386bb75 |
| Scan | eight chains, shifted on the final netlist | 8 of 8 chains flushed from two random states | r11, `make scan_shift` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (2 more proved equivalent), 17 of 20 | CI |
| Coverage | 90% of lines and branches | 98.2% of lines, 95.5% of branches | CI |

The clock trees are built by OpenROAD's tree builder in SLVT buffers, not
yet to the level-by-level budget of the specification with its M7 trunk, so
the core tree misses its skew and insertion bounds at the slow corner. The
registers behind the 120 clock gates arrive last. In shift mode `scan_clk`
reaches the short lane and ring trees and the long core tree from one pin, so
its skew is the difference between them. The size is about twice the
specification's estimate: the context engine alone maps to about 40,000
cells, because it carries every operation's fields through its eleven
stages, and the register file keeps 32 PID rules and 16 profiles in
flip-flops. Run record `runs/r01-first-synthesis.rst` has the breakdown.

## RTL freeze

The RTL is frozen at commit b6a1ac7, the last commit that changed `rtl/` or
`macros/`. A later change to the RTL must name its reason in its commit
message: a report of a run, a review finding or a failing test.

## Using the repository

You need these tools on the path: `signoff` (the sign-off command installed
on the machine, which judges every check), Yosys 0.69 with `read_slang`,
OpenROAD with OpenSTA, Verilator 5, Icarus Verilog, Python 3, and the
OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/tsmon.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with placed timing in both modes (it stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and `make check`, which holds the placed design and the flow
settings to the floorplan targets.

| Target | What it does |
|---|---|
| `make synth` | Yosys synthesis at the slow corner into `build/flow/synth.v` |
| `make floorplan` | L outline, scan flops, pins, macros, taps and power grid |
| `make place` | timing-driven global placement, port buffers, electrical repair, detailed placement |
| `make timing` | placed timing of both modes into `build/flow/reports/` |
| `make scan` | eight scan chains stitched by location |
| `make cts` | clock trees, constraints read again with the tree, setup repair at SS and hold repair at FF |
| `make groute` | global routing on M2 to M7 with repair on its estimates |
| `make droute` | detailed routing |
| `make finish` | fill, final database, DEF, netlist and extracted parasitics |
| `make gds` | GDS from the final DEF and the kit's cell layouts |
| `make views` | hand-off views: abstract, timing models by corner, netlist, parasitics, SDC |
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
| `flow/` | synthesis, floorplan, pins, macros, power grid, taps, scan swap, placement and timing scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Known weaknesses

- Two corrected lane stamps can differ by two ticks in a rare case of the
  lead measurement (`doc/units/lanes.rst`); no run has shown it.
- The EB leak is not split at a removal deadline, so an EB error can be
  missed in the interval, never falsely reported.
- The PCR jitter check needs milliseconds of traffic to train the drift
  estimate, so only the engine unit bench covers it, not the top-level bench.
- Mutant survivors that no short test reaches are listed in the mutation
  report of each CI run.
- `make views` (abstract and timing models) has not been run on the r11
  layout yet.
- The SDC sets no clock-path slew limit, so the project has no clock-pin slew
  script of its own; the sign-off command's limit of 60 ps at TT applies.
- The block is flat, so the specification's flat timing across a hierarchy
  does not apply.
