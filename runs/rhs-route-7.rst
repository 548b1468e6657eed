Partition of release 1.1, rebuilt and measured
==============================================

Release 1.1's partition, rebuilt from synthesis to its final views at commit f7168c2 in a clone with an empty build folder and 8 threads (``make final-dslash_rhs``). It is the partition of tile-route-14. ``signoff run signoff/dslash_rhs.toml --only timing,power,placement,size`` on it gave the release's figures again:

.. code-block:: text

    figures: synth_cells=27809 ... cell_area_um2=4437.1 power_mw=55.621 period_ns=0.909 setup_slack_ns=0.018632 hold_slack_ns=0.005305 ...
    placed_cells=34555 logic_cells=24886

The run measures where the 9,669 cells that the partition places beyond its logic cells come from, what they draw, and how far hold moves from the clock tree stage to sign-off.

Repair buffers by class
-----------------------

``scripts/report/repair_buffers.tcl`` now has classes of its own for the partition. A net counts under the first class that one of its ends matches: scan, reset, clock, bank inputs (the fill ports and registers and every SRAM input: the write bus, addresses and enables), bank read data (the SRAM outputs and the read multiplexer), broadcast (the broadcast and start inputs and their registers), lanes (the read word registers' outputs, the operand registers and the lanes' own logic), results (the renormalization and the result ports) and control (the window sequencer and its outputs). On the final database:

.. code-block:: text

    repair buffers: 8960 in build/dslash_rhs/final.odb
    repair buffers: class                        slew   hold   port      M2      M3      M4      M5      M6
    repair buffers: scan                          220   3021      1    2555    3877    1034      72       4
    repair buffers: reset                           8      2      1      73     149      39       0       0
    repair buffers: bank inputs                  2183    382     66    5546   36498    7663   32637   10383
    repair buffers: bank read data                315      2      0    1459    1209    3334     448    1636
    repair buffers: broadcast                      46    338     67     534    1309     775     204       0
    repair buffers: lanes                        1701     14      0    8560   14419    6393     700      20
    repair buffers: results                       296      1    105    1437    2068    1192      67      48
    repair buffers: control                       115      6      1     640    1310     243     594     641
    repair buffers: other top                      69      0      0     625     758     192     237     680

Two classes hold most of them. The scan chains take 3,021 hold buffers, because they were stitched by location before the clock tree, so that neighbours in a chain hang on different leaf buffers, and hold repair could use only chains of BUFx2. The bank inputs take 2,183 slew buffers, 21 to 23 on each bit of the write bus, whose trees run about 1,000 um for eight loads:

.. code-block:: text

    repair buffers:   23 bank inputs      pin _0687_/Y loads 8 driver INVx4_ASAP7_75t_R M2 82 M3 411 M4 75 M5 369 M6 51
    repair buffers:   23 lanes            pin g_lane\[0\].u_lane/term_row\[0\]$_DFF_P_/QN loads 316 driver SDFHx1_ASAP7_75t_L M2 114 M3 142 M4 40 M5 1

Most of those buffers were laid by the timing-driven placer, which keeps the buffers of its own ``repair_design`` (3,211 ``place*`` buffers before the resize stage). It laid them while the cells still overlapped and then spread them, so a bit of the write bus ran from the inverter at (33.5, 40.0) um down to the bottom row, along it to x = 121 um and back up into the bank channels. The lanes' slew buffers sit mostly on their own control nets: the row select ``term_row[0]`` has 316 loads, and ``term_backward`` and ``multiply_backward`` about 140 to 180 each.

At global routing the unit centres were the read multiplexer at (81, 83) um, the lanes at (50, 57) and (66, 29) um, the renormalization at (21, 25) um and the sequencer at (46, 81) um.

Power by group
--------------

``scripts/report/power_groups.tcl`` on sign-off's power by instance, in the workload at ``SS_EOL``, with the 2.5 mW that the limits state for each SRAM added as sign-off adds it:

.. code-block:: text

    power groups: group                 mW   share    cells
    power groups: clock              1.886    3.4%      291
    power groups: registers          2.692    4.8%     2720
    power groups: sram              44.754   80.5%        8
    power groups: buffers            2.134    3.8%     8977
    power groups: combinational      4.155    7.5%    91486
    power groups:                   20.000 mW stated for the SRAMs, in the sram group
    power groups: total             55.621  100.0%   103482

The SRAMs draw 80% of the partition's power from their typical views and stated figures, so the partition's power can fall by at most the 10.9 mW of its cells. The buffers draw 2.1 mW. The combinational group counts the filler, tap and decap cells of the final netlist.

Hold moved by routing
---------------------

``scripts/report/hold_by_pin.tcl`` wrote each endpoint's hold at FF twice: on the clock-tree database with the flow's constraints and placement parasitics, and on the final database with sign-off's extraction in each sign-off mode. ``scripts/report/hold_moves.tcl`` compares them (sign-off less the estimate, in ps):

.. code-block:: text

    hold moves: 6317 endpoints in both, sign-off less estimate in ps
    hold moves: kind          count      5th   median     95th    worst  worst endpoint
    hold moves: data           2493     -4.4      0.1      6.4    -12.1  u_renorm/g_two_lanes.held_re\[9\]$_DFFE_PP_/D
    hold moves: gate             13     -6.6     -1.4      3.6     -6.6  g_lane\[1\].u_lane/_7428_/ENA
    hold moves: port_input      179     -2.8      2.6     10.5     -4.8  fill_bank_in\[2\]$_DFF_P_/D
    hold moves: scan_leaf      1339     -1.6     -0.2      1.4    -12.3  u_renorm/value\[4\]\[28\]$_DFFE_PP_/SI
    hold moves: scan_other     1381     -2.9      0.2      5.5    -17.6  operand\[0\]\[65\]$_DFFE_PP_/SI
    hold moves: sram            912    -13.9     -0.7     13.0    -24.6  g_bank\[5\].u_bank/u_macro/ce_in

The flat margin of 20 ps stood for a 9 ps gap read in run rhs-route-3. Only the SRAM inputs move that far, by their 5th percentile; data paths move 4.4 ps and scan paths within a leaf 1.6 ps. The clock tree stage now repairs each kind to the 5 ps floor plus its move (SRAM inputs 20 ps, scan paths within a leaf 7 ps, the rest 10 ps), and the ECO mends what moves further.

Not measured here: the scan enable's endpoints, which sign-off's modes hold constant, and the four-state and scan shift runs, which this partition passed unchanged in tile-route-14.
