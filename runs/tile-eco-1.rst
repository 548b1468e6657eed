Top, first incremental ECO on the closing run's routed database
===============================================================

``flow/common/eco.tcl`` run through OpenROAD-flow-scripts on a copy of the routed top of tile-route-4 (7 threads), the recipe of ``make eco-dslash_tile`` called directly so that the closing run's folder stayed as it was. The final stage and ``signoff run --only electrical,slack,routing,levels`` followed on the same copy. This is the first run of the incremental ECO at the top. It is not part of the closing run's record.

The script extracts the routed database in a session of its own, because extraction rewrites every wire and drops the router's patches, which the ECO's detailed route then took for hundreds of thousands of violations (run rhs-route-2). It repairs slews on the extracted parasitics with a 15% margin, legalizes only the new and resized cells with every other cell locked, removes the wires of the nets whose pins changed and routes those alone. The clock nets' spacing rule is lifted while the router runs, since the router otherwise reads markers between tapered clock wires and the rails that the routed database does not have.

The script's own summary, on the flow's constraints:

.. code-block:: text

    eco: 31 cells added, 33 cells to legalize
    eco: 65 nets changed
    eco: detailed route took 28 min in 1 runs, 0 violations
    eco: figure                   before      after
    eco: setup slack ps            -28.5      -28.6
    eco: hold slack ps               3.2        3.1
    eco: slew violations               2          0
    eco: worst slew ps             117.1      103.8
    eco: worst cap fF                4.8        4.9

Repair found 29 slew violations at its 15% margin, resized 2 cells and added 31 buffers in 28 nets. The router's violations went from 620 after its first pass to 0. The ECO has no setup repair, so the setup miss on the vector tag's paths (-28.5 ps on the flow's constraints, -9.2 ps at sign-off) is unchanged.

``signoff run --only electrical,slack,routing,levels`` on the ECO's final database:

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row dslash_tile:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS_EOL: -0.009213 ns (at least 0), vec_data[105] to u_vector_distribution/plane[7]$_SDFFE_PP0P_/D

Every slew, capacitance and fanout item passes: the worst data slew at ``SS_EOL`` is 103.8 ps at ``u_result_collection/_1418_/A2``, against 117.1 ps before. Hold at FF is +8.4 ps (+8.6 before). The routing and levels checks of this partial run had not finished when this record was written, so they are not reported here. The pending row for the top's electrical miss stays until a closing run that includes the ECO stage confirms it.

Not run on this database: the other sign-off checks, the flat timing and the project's scripts. The next closing run takes the ECO as a stage of ``make``.
