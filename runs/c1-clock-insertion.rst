C1: the core clock's insertion at the clock check against the tree stage's
=========================================================================

Release 1.4's clock check gives ``clk_core`` a latest pin at 3.457 ns at ss (run S20), 43 ps under
the specification's 3.5 ns, while the final stage's summary gives 3.333 ns. The two figures were
taken apart on S20's databases (commit 56f462c) by ``make clock-terms`` (``scripts/clock_terms.tcl``),
which counts the latest pin as the clock check does and lists the cell and wire delay of every stage
to chosen sinks, on a copy of S20's build folder (``build/s20`` below). Every run is at ss_100C_1v60 with the functional constraints, without derates, over
the same 6,898 clocked pins (8 more have no clock). For example::

  make clock-terms BUILD=build/s20 TERMS_MODEL=check
  make clock-terms BUILD=build/s20 \
    TERMS_LAYOUT=build/s20/final/baradero_sce.def \
    TERMS_MODEL=build/s20/final/parasitics/ss_100C_1v60.spef

Cause
-----

The release run starts the clock check on the DEF after the clock tree stage, without parasitics,
so its wires are estimated from placement with the platform's layer RC alone, which prices every
clock net as met3. Routing and the ECO stage do not enter its figure. The tree stage estimates the
same tree from its database, where the clock nets are priced on the met3 and met4 layers that the
stage assigns them, and reads 3.190 ns. Its figure then grows by 0.143 ns through routing and the
ECO stage to the final stage's 3.333 ns, on the router's extraction. The gap of 124 ps is the sum of
the four terms below.

.. list-table::
   :header-rows: 1

   * - Layout and wires
     - Latest pin
     - Figure (ns)
     - Term (ns)
   * - DEF after the tree, the check's estimate
     - ``u_adc_fifo.smp_i[7]``
     - 3.457
     -
   * - the same DEF, the tree stage's wire RC (clock met3 and met4, signal met2 and met3)
     - ``u_rotator.partial_valid``
     - 3.291
     - -0.166
   * - database after the tree, the tree stage's estimate (its summary)
     - ``u_rotator.partial_valid``
     - 3.190
     - -0.101
   * - routed database, router's extraction
     - ``u_freq_interp.g_est_entry[0].word[28]``
     - 3.323
     - +0.133
   * - final database after the ECO, router's extraction (its summary)
     - ``u_rst_free.meta``
     - 3.333
     - +0.010

On the check's latest path the check's estimate and the extraction part in the cell delays, where
the heavier clock wire of the estimate loads each driver: the pin-side inverter of the root pair on
its 630 um climb (0.302 against 0.231 ns), the leaf inverter (0.266 against 0.194 ns) and the leaf
buffer (0.427 against 0.387 ns). The path reads 3.457 ns in the check's estimate, 3.159 ns in the
tree stage's and 3.280 ns both routed and final. Routing adds 0.121 ns to it, 0.023 ns in the wires
(routed trunk nets of 510 to 613 um) and 0.098 ns in the cell delays, against the 40 ps that the
stage allows when it evens out its taps.

The other candidates were measured and add nothing. The check and the stage count the same pins,
because the free-running flops arrive after the root gate's output in every run. Neither applies a
derate, both read the ss Liberty, and the port's driving cell gives 0.088 to 0.090 ns to the first
inverter in every model. The ECO stage added no clock repeater (no clock net over its 0.45 ns
bound). Its one clock change is a sixth delay buffer ahead of the five free-running flops, which
moved them from 2.866 to 3.333 ns, 10 ps after the latest gated pin.

The derivative
--------------

``flow/cts.tcl`` now closes with a stop behind the setting ``insertion_allowance``. When it holds a
value, the stage adds it to its own latest ``clk_core`` pin at ss, writes the sum to its summary and
exits with an error when the sum passes ``core_insertion_limit`` (3.5 ns), so that no tree that the
check would fail is routed. The 2:1 outline should set ``insertion_allowance`` to 0.27 ns, the
measured 0.267 ns between the check's figure and the stage's. That also covers the 0.143 ns that
routing and the ECO add, should the check be pointed at the extracted layout (``CLOCK_SPEF_DIR``).
The stage's own figure must then stay at or below 3.23 ns. Pointed at S20's final DEF and its ss
SPEF, the clock check itself gives 3.333 ns with 0.340 ns of skew::

  pass  clk_core at ss_100C_1v60: insertion 3.333 ns, skew 0.340 ns over 6893 sinks (8 without a
  clock), ... latest u_freq_interp.g_est_entry[0].word[28]$_DFFE_PP0P_/CLK (limits 3.5 and 0.6 ns)
  info  clk_core at ss_100C_1v60: 5 sinks ahead of the root gate, 3.333 to 3.333 ns
 The allowance comes from the strip
alone, and most of it grows with the clock wire that the check prices as met3, so it should be
measured again on the derivative's first tree.

On the derivative the check's estimate on the tree stage's DEF and the extracted layout drew further
apart: L42's tree read 3.547 ns in the estimate, 3.207 ns in the tree stage and 3.224 ns routed
(record L40). The estimate prices every clock net as met3 on a DEF without routes, and the taller
band's leaf nets are longer, so its excess grows with the outline while the layout's own figure does
not. The release run's clock check therefore reads the final layout with the sign-off's extracted
parasitics at ss and ff (``RELEASE_CLOCKS`` in the Makefile), on both blocks, and judges the 3.5 ns
limit there. The tree stage's allowance is what routing and the ECO stage add up to that figure, as
measured on the derivative: L46's final layout read 3.368 ns in the check with the flow's extraction,
against the tree stage's 3.348 ns, so ``flow/outline_2x1.tcl`` sets 0.05 ns, 30 ps above the
measurement for the sign-off's extraction. On the strip the same difference is 0.143 ns (3.190 to
3.333 ns above), mostly the ECO's sixth free-running delay buffer; the strip keeps no stop.

What the strip keeps
--------------------

``flow/settings.tcl`` leaves ``insertion_allowance`` empty, which skips the stop. The tree stage
was run again on S20's placed database, with four threads on two cores. Its DEF, database and
summary were byte for byte those of S20. With an allowance of 0.27 ns the stage passed (3.460 ns
foreseen) and wrote the same DEF. With 0.32 ns it stopped (3.510 ns foreseen, over 3.5 ns), which is
how the stop was seen to fail.

That check was started with ``make check-clocks`` and the final DEF as ``CLOCK_STAGE``. Because the
final DEF is a target of the flow, make first rebuilt the whole strip in the scratch build from the
synthesis on, at commit 1bf9ac0 with the allowance empty, although this review was to run no whole
flow. Its DEFs after the tree and after the final stage and its ss SPEF were byte for byte S20's, so
the check read S20's layout, and the strip's final DEF is shown unchanged by the patch.

Not done: no routing, ECO or clock check was run on a tree built with an allowance, and the
derivative's layout did not exist yet. The stop's branch for a layout without clocked pins was not
run. The final figures rest on the router's extraction, which reads about 10% more
capacitance than the sign-off's at ss (record H1).
