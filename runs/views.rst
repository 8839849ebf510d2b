==============================
Hand-off views of the block
==============================

The views describe the routed block (``build/final``) for a top that places it beside the fault collection and
clock monitor neighbor. Sections 1 and 2 give the figures of run 11 (commit 0a0ac52), on which the views were
first written and checked, and section 3 the checks on run 13, whose views are committed in ``views/``. ``make views`` writes them into ``build/views/`` and runs three checks
on them: ``views-check``, ``views-gds`` and ``views-clock``. Timing views cover the three sign-off corners SS, TT and
FF in the func mode.

1 Views
=======

The files and the way each was made are listed below.

==========================  ===================================  ==============================================
File                        View                                 Made by
==========================  ===================================  ==============================================
laiwu_l1d.gds               merged stream that sign-off reads    copy of build/final/laiwu_l1d.gds
laiwu_l1d.lef               abstract of the L-shaped block       router's abstract, with pins and obstructions
                                                                 rebuilt by scripts/views_lef.py
laiwu_l1d.pg.v              routed netlist with supply, taps     router's write_verilog -include_pwr_gnd
                            and fill
laiwu_l1d.v                 routed netlist without them          router's write_verilog -remove_cells
laiwu_l1d_{SS,TT,FF}.lib    timing model, one cell               write_timing_model, one session a corner
laiwu_l1d_{SS,TT,FF}.spef   parasitics of each corner            extract_parasitics in that corner's session
laiwu_l1d_{func,shift}.sdc  constraints of each mode             copies of the committed files, under a header
==========================  ===================================  ==============================================

Every view reads the final database as it stands. The database's files are summed into the views' stamp, so the
views are written again when the database changes, but no stage of the flow is remade from ``make views``. The
database holds each bump as a terminal of its supply net (``VDD_bump_0`` and so on). These terminals are dropped
before any view is written, so that the LEF, the models and the netlist with supply carry one VDD and one VSS pin.

``make views-commit`` copies the LEF, the three models and the two mode files into ``views/``, where they are
committed for the top. Each begins with one comment line in its own syntax that names the file and ``make views`` as
its generator, and the built files carry the same line, so the committed copies can equal a rebuilt set. The
layout tool opens the abstract and each model with a line of its own that names the tool and its build. That line
is replaced by the header, so the LEF and the models do not change with the tool's build. Sign-off compares the
six committed files with the built ones (``[[rebuilt]]``), the LEF and the constraints word for word and the models
within its own figure tolerance. The views are written before the sign-off run in ``make signoff`` for this
reason. On run 11 a second ``make views`` from an empty ``build/views`` gave six files identical to the first, and
``signoff run --only rebuilt`` passed 6 of 6 items.

1.1 LEF
-------

LEF gives a macro a rectangle only, and the kit's technology LEF leaves its OVERLAP layer commented out, so the
L is expressed by obstructions. SIZE is the 194.4 x 194.4 um bounding box. M1 to M7 are obstructed over the L as
two rectangles, less the openings on M5 given below, and no layer is obstructed over the northeast quarter
(97.2 x 97.2 um), where the neighbor and the top's wires go. A comment in the macro says so. A top must allow the
neighbor inside the block's bounding box.

The supply pins sit at the bumps of the specification's bump rule (section 14). Each pad that lies wholly over the
L is one port of its net, made of the M9 strap pieces under the 16 um pad and of the net's M8 strap where that
strap runs wholly under them. VDD and VSS have 12 ports each, on M9 and M8. On M8 and M9 the obstructions are the
grid's own straps outside the pins.

The four pins on the notch edge (``clk``, ``rst_n``, ``fcu_err[1:0]``) end 0.1 um short of it, inside the M5
obstruction. The first LEF left them closed off, which the check reported. Each now has an opening on M5 from the
pin to the edge, wider than the pin by its own width on each side.

1.2 Timing models and parasitics
--------------------------------

Each model is written in a session that loads its corner alone, from the func constraints without the
``set_driving_cell`` line, with the clock tree built and the corner's extracted parasitics read back. The model's
setup and hold arcs carry the block's derates (5%, and 10% on the SRAMs). Its clock-to-output arcs do not,
and take the top's derates as any cell's delays do. At SS, a model written with the driving cell in
place was identical to the one without.

The kit has one set of extraction rules (rcx_patterns.rules), so the three SPEF files carry the same wiring. All
56,098 nets have the same total capacitance in each. Up to 678 of 4.0 million lines differ between two of the
files, in how a few nets' resistors are split, which changes from one extraction to the next. Sign-off's own parasitics were not taken,
because every sign-off run empties its folder and make could only produce them by running sign-off.

1.3 Constraints
---------------

The mode files are the committed constraints, copied under the header line. Sign-off reads them in one session a corner, and each
session finds its own reference register for the port delays. The timer's write_sdc fixes that register once for
every corner loaded and names the slow library in each ``set_driving_cell``, so its output is not what sign-off
read. The copies source sign-off's procedures for the mean clock arrival, as the committed files do.

2 Consistency checks
====================

2.1 Ports and arcs
------------------

``views-check`` compares the LEF with the RTL port list and with the specification, and each model with the block.

* Pins: every port bit of the RTL top level must be a LEF signal pin of the same direction, and no other signal
  pin may exist.
* Sides: every pin must lie within 1 um of the edge that the specification's pin table gives (section 13.5), the
  count of each group must match the table, ``clk`` and ``rst_n`` must lie within 5 um of the inner corner, and no
  obstruction of the pin's layer may lie between a pin and its edge.
* Outline and supply: M1 to M7 must be obstructed over the L and nowhere in the notch, and each supply pin must
  have exactly one port under each of its net's pads.
* Arcs: the block, with the corner's parasitics, and the model inside a top that wires every port through, read
  the same constraints. Every port is then timed from the clock port with zero port delay, and the reset's delay
  limit, which ignores clock latency and so cannot act on a model arc, is taken out on both sides. The setup and
  hold slack of each input and the late and early slack of each output must agree within 5 ps. Interpolation in
  the model's tables gave up to 1.9 ps, and 5 ps is half the hold uncertainty.

The pin, side, outline and supply items passed on run 11. The arc results are listed below, worst difference
first (model slack less block slack, ps). The counts leave out the ports that are untimed on both sides, which are
``axi_rresp[0]``, ``axi_bresp[0]`` and ``scan_en``, ``rst_n`` for hold, and the five constant ``axi_arlen[7:3]``.

======  =====  ==============  =============  ============  =============  ======
Corner  Ports  Setup, inputs   Hold, inputs   Output, late  Output, early  Result
======  =====  ==============  =============  ============  =============  ======
SS      611    -0.5            +0.0           -0.9          -0.8           PASS
TT      611    -0.3            +0.0           -1.0          -0.5           PASS
FF      611    -0.1            -0.2           -0.5          -0.4           PASS
======  =====  ==============  =============  ============  =============  ======

``make views-check-fault`` removes ``mst_req_valid`` from a copy of the LEF and pairs the FF block with the SS model,
and the check then reports the missing pin and 1,201 arc failures.

2.2 LEF against the stream
--------------------------

``views-gds`` (``scripts/views_gds.py``) reads the merged GDS with the layout viewer's Python module and takes the
layer numbers from the kit's LEF/DEF layer map at run time. Positions must agree within 0.001 um, the DEF grid from
which both files are written. Its items are listed below.

* Pins: every shape of a LEF signal pin must lie on a pin shape of the stream on the same layer, and a label with
  the pin's name must sit inside it. Every signal label of the stream must be a LEF pin.
* Supply: every port of VDD and VSS must have its M9 boxes on pin shapes of its own net, under exactly one bump
  label, and every bump label must be served. The M8 boxes of a port are strap pieces, which the stream draws as
  the net's metal and not as pins, so they must lie on drawn metal of that net.
* Cover: on M1 to M7, every drawn shape of the stream inside the outline, the cells' own included, must lie under
  the LEF's obstructions or pins. The notch and the four openings on M5 must therefore be empty.
* Outline: no shape of the stream, on any layer, may reach past the LEF's SIZE box.

The pin, supply and cover items passed on run 11 and the outline items failed, as below (section 3).

.. code-block:: text

   PASS pins signal: 620 LEF signal pins, 620 shapes, 620 on a pin shape of the stream on their layer, 620 labelled with their name
   PASS pins VDD: 12 LEF ports, 36 boxes on VDD pin shapes of the stream, 26 on VDD metal, 12 of 12 bump labels
   PASS cover M5: every drawn shape inside the outline lies under the LEF's obstructions or pins (9447.9 um2 left open)
   FAIL outline M5: 74 shapes beyond the LEF's outline, up to 0.023 um past the north and south edges
   FAIL views-gds: 6 of 21 items failed, tolerance 0.001 um

``make views-gds-fault`` moves ``mst_req_valid`` 0.5 um along its edge and drops the first M3 obstruction in a copy
of the LEF, and cuts the stream after 1 MB. Run 11 gave the lines below, while the views as written passed both
items.

.. code-block:: text

   FAIL pins signal: 620 LEF signal pins, 620 shapes, 619 on a pin shape of the stream on their layer, 619 labelled with their name; no stream pin for mst_req_valid (M4); no label for mst_req_valid
   FAIL cover M3: 95762 pieces of drawn metal, 1623.143 um2, lie outside the LEF's obstructions and pins, within (15.768, 0) to (194.274, 97.2)
   FAIL views-gds: Unexpected end-of-file (position=999998, record number=78899, cell=OR3x2_ASAP7_75t_L), in file: build/views/check/fault/cut.gds in Layout.read

2.3 Clock latency
-----------------

Each model carries the latency of the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``,
for a rising and a falling clock, as tables of the transition on ``clk``. ``views-clock`` measures the same figures
on the block (``flow/views_clock.tcl``), in one session a corner, from the routed database and its own SPEF, under
the constraints that the model was written from. Min is the earliest early arrival and max the latest late arrival
at any flop or SRAM clock pin, with the clock gates left out. The model's arcs carry no derate, like its
clock-to-output arcs, so the block is measured without the constraints' derates. With them, the earliest sink at SS
arrives at 273.7 ps, which is the model's 288.1 ps times 0.95. The block is measured at 0, 40 and 160 ps on
``clk``, which are points of the models' tables, and ``scripts/views_clock.py`` compares each with the model's
table within 1 ps.

All 12 items passed on run 11, with no difference over 0.01 ps. The rising-edge figures are listed below (ps).

======  ==========  ======================  ======================  ===================
Corner  Transition  Min, block and model    Max, block and model    Mean at the flops
======  ==========  ======================  ======================  ===================
SS      0           288.13                  412.83                  338.3
SS      40          299.78                  424.41                  349.9
SS      160         319.51                  444.08                  369.6
TT      0           207.60                  308.21                  245.5
TT      40          217.62                  318.19                  255.5
TT      160         231.47                  331.98                  269.3
FF      0           161.52                  256.44                  195.7
FF      40          169.40                  264.28                  203.6
FF      160         179.30                  274.13                  213.5
======  ==========  ======================  ======================  ===================

.. code-block:: text

   PASS clock SS rise max: model 412.83 / 424.41 / 444.08 ps, block 412.83 / 424.41 / 444.08 ps at 0 / 40 / 160 ps on clk, worst +0.00 ps
   PASS clock FF fall min: model 166.83 / 177.06 / 194.83 ps, block 166.83 / 177.06 / 194.83 ps at 0 / 40 / 160 ps on clk, worst +0.00 ps
   PASS views-clock: 0 of 12 items failed, tolerance 1 ps

The mean is not in the model and is given for comparison with sign-off, whose 351.7 ps at SS is taken with the
port driver rather than an ideal transition. ``make views-clock-fault`` pairs the SS block with the FF model, and
renames the ``max_clock_tree_path`` arcs in a copy of the TT model. Run 11 gave the lines below.

.. code-block:: text

   FAIL clock SS rise max: model 256.44 / 264.28 / 274.13 ps, block 412.83 / 424.41 / 444.08 ps at 0 / 40 / 160 ps on clk, worst -169.95 ps
   FAIL views-clock: 4 of 4 items failed, tolerance 1 ps
   FAIL views-clock: build/views/check/fault/laiwu_l1d_TT.lib: clk has no positive unate max_clock_tree_path cell_rise, max_clock_tree_path cell_fall

3 Differences found
===================

On run 8 three AXI outputs failed at every corner, by up to 230.8 ps at SS. ``axi_arlen[1]``, ``axi_arlen[2]`` and
``axi_arburst[1]`` were each driven by a buffer on the net of the ``axi_arlen[0]`` port, which also fed the delay
line, so their delay followed the load that the top puts on ``axi_arlen[0]``, which a model arc cannot express. In
the block at SS the late slack of ``axi_arlen[2]`` was 432.9 ps with no load on ``axi_arlen[0]`` and 135.4 ps with
184 fF. From run 10 on, the clock tree step gives every output whose net feeds other cells or ports a buffer that
drives that port alone (149 outputs), and every arc now agrees within 1.0 ps.

On run 11 the stream reaches past the LEF's outline at the south edge (y = 0) and at the north edge of the west leg
(y = 194.4 um), and nowhere at the west, east or notch edges. The outer rows of cells put half of their M1 rail
(9 nm) outside, with their lower layers by up to 22 nm, and the ends of the M5 supply straps, with their via
stacks down to the rails, put up to 23 nm of M3 to M5 outside. ``views-gds`` therefore fails, and so does ``make views``. The lines are
listed below.

.. code-block:: text

   FAIL outline M1: 1324 shapes beyond the LEF's outline, up to 0.009 um past the north and south edges
   FAIL outline M2: 47 shapes beyond the LEF's outline, up to 0.009 um past the north and south edges
   FAIL outline M3: 111 shapes beyond the LEF's outline, up to 0.017 um past the north and south edges
   FAIL outline M4: 74 shapes beyond the LEF's outline, up to 0.012 um past the north and south edges
   FAIL outline M5: 74 shapes beyond the LEF's outline, up to 0.023 um past the north and south edges
   FAIL outline other layers: 10 other layers reach beyond the outline: 10/0 0.022 um (1314 shapes, north and south), ...

The fix lies in the floorplan rather than in the views. From run 13 on the rows stop one row (0.27 um) short of the
north and south edges (specification, section 13.1), and the straps end with them. On run 13 ``make views`` passes
all three checks, and the stream keeps inside the outline on every layer:

.. code-block:: text

   PASS outline M1: 0 shapes beyond the LEF's outline
   PASS outline M5: 0 shapes beyond the LEF's outline
   PASS outline other layers: 0 other layers reach beyond the outline
   PASS views-gds: 0 of 21 items failed, tolerance 0.001 um
   PASS views-clock: 0 of 12 items failed, tolerance 1 ps
   PASS views-check: 0 failures

On run 13 the model arcs lie within 2.6 ps of the block's port timing (hold at ``axi_wready``, SS), against the
5 ps tolerance, and the clock arcs within 0.01 ps of the block's latency.

4 Not checked
=============

No top was placed or routed against the LEF, and the copied SDC files were not timed again on their own. The LEF
was compared with the stream on the routing layers alone, since it has no via or front-end obstructions, and the
supply ports' M8 pieces were matched to the net's drawn metal, because the stream has no M8 pin shapes under the
bumps. The VDD and VSS pin shapes that the stream holds at the block's edges on M1, M2, M6 and M8 are not in the
LEF, which gives the bump ports alone. The clock latency was compared at three transitions on ``clk`` and at no
point between the tables' entries, and only for the tree's earliest and latest sinks, since the model carries no
skew or mean.
