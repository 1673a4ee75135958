ECO 1: tag parity error log
===========================

ECO 1 adds the two registers of release 1.1, ``ERR_COUNT`` (0x06) and ``ERR_LOG`` (0x07),
to the routed release 1.0 layout, together with spare cells for later changes. The
registers are specified in the interface (Configuration registers, and the parity
paragraph of Tag state and replacement).

The release's RTL, testbench, model and scripts stay as they are, so ``make`` still
builds the release 1.0 database. The change is kept here as patches, which ``make
eco-sources`` applies to a copy in ``build/eco1/``:

=============================  ===================================================
Patch                          Changes
=============================  ===================================================
``error_log_rtl.patch``        the registers in the configuration block, and the
                               12 per-way parity flags registered in the victim
                               search
``error_log_model.patch``      the reference model's registers
``error_log_bench.patch``      the parity run's tests of both registers
``partition_log_rtl.patch``    ECO 2: the partition in ``ERR_LOG`` bits [30:28]
``partition_log_model.patch``  ECO 2: the partition in the model's ``ERR_LOG``
``partition_log_bench.patch``  ECO 2: the parity run's cases of the partition field
=============================  ===================================================

The ECO stage then runs on the release's routed database (``make eco-layout``):

1. The patched RTL is synthesized as the release was.
2. ``flow/eco_patch.py`` compares the new netlist with the layout's netlist and writes
   the patch as edit commands (``build/eco1/patch/patch.tcl``, with its report). Only
   the changed registers' fan-in cones are built, from layout nets wherever one already
   carries the function. The edited netlist is proved equal to the new one at every
   register, macro and output before the patch is written.
3. ``flow/eco.tcl`` applies the patch, places each new cell on fill beside the cells it
   joins, hooks the new flops to the nearest clock leaf and scan chain, adds the spare
   clusters (``flow/spare_cells.tcl``), routes the changed nets, repairs slew and hold
   with buffers on fill, and lays fill again. No released cell moves.
4. The flow's final report and GDS step, and the views, follow as for the release.

``signoff/giglio_llc_eco1.toml`` signs the result off with the same limits as the
block and a frozen table against the release 1.0 final layout. ``make eco-signoff``
runs it with the project's own checks.

ECO 2: the partition in the error log
-------------------------------------

ECO 2 gives release 1.2. It adds the logged request's partition to ``ERR_LOG`` in metal
only on the release 1.1 layout, with the spare cells that ECO 1 laid. The ECO 1 scripts
and patches are not changed, so ``make`` still builds the release 1.1 layout that ECO 2
starts from. ``make eco2-sources`` applies ECO 1's patches and then ECO 2's to a copy in
``build/eco2/``, and ``make eco2-layout`` runs:

1. The patched RTL is synthesized as the release was. This netlist is the reference of
   the proofs only.
2. ``flow/eco2_map.py`` maps the change onto named spare cells of the release 1.1
   layout, within each driver's reach, and writes the edits as connection commands
   (``build/eco2/map/edits.tcl``, with its report). The edited netlist is proved equal
   to the new one at every register, macro and output before they are written.
3. ``flow/eco2_timing.tcl`` times the edited netlist before routing, in each mode at
   both corners (``make eco2-timing``).
4. ``flow/eco2_route.tcl`` routes the changed nets in a session of their own on M2 to
   M5, with every other net's wiring held, and ``flow/eco2_stage.tcl`` puts their
   wiring into the release 1.1 database. No cell is added, removed, moved or resized.
   ``flow/eco2_check.py`` compares the result with release 1.1 and reports the spares
   used, the nets rerouted, the wire added and the shapes changed per layer
   (``build/eco2/stage/eco2.rpt``).
5. The flow's final report and GDS step, and the views, follow as for the release.

``signoff/giglio_llc_eco2.toml`` signs the result off with the same limits as the
block and a frozen table against the release 1.1 final layout that keeps the base
layers, placement, clock tree, pins and outline without exception, and M6 to M9 with
their vias. ``make eco2-signoff`` runs it with the project's own checks and the bad
inputs of the mapping's proof and of the stage's check.

ECO 3: the epoch bit of an ``EPOCH_LEN`` write in the end cycle
---------------------------------------------------------------

ECO 3 gives release 1.5. An accepted ``EPOCH_LEN`` write whose access falls in the
cycle in which an epoch ends now answers with the new epoch bit, since the end stands
and the write restarts the count after it (interface, Epochs and the allocator). The
change is one register's next state in the monitor's configuration block, and it is
made on each of the three delivered layouts: release 1.2, the 1.0 GHz grade (release
1.3) and the 2 MB derivative (release 1.4). Their RTL, patches, scripts and settings
are not changed, so ``make`` still builds the three layouts that ECO 3 starts from.

=============================  ==========================================================
Patch                          Changes
=============================  ==========================================================
``epoch_restart_rtl.patch``    the epoch end into the configuration block, and the
                               answer's epoch bit
``epoch_restart_bench.patch``  the quota run's cases of ``EPOCH_LEN`` writes around an
                               epoch end, and of other accesses around an end and an
                               install
=============================  ==========================================================

The reference model already follows the bits, so it needs no change; the bench holds
the writes to where the next end falls. The derivative's copy takes its own two patches
after its release's (``derivative/giglio_llc_2m_epoch_rtl.patch`` and
``giglio_llc_2m_epoch_bench.patch``), with the same change and cases at 16 ways.

``eco/eco3.mk`` holds the rules of all three, by a key each (``eco3``, ``grade-eco3``
and ``d2m-eco3``). For each layout, ``make KEY-layout`` runs:

1. The copy is synthesized as its layout was (the grade at 1.0 ns, the derivative with
   its own top). This netlist is the reference of the patch's proof.
2. ``flow/eco3_patch.py`` runs ECO 1's patch tool with new names (``eco3_``): the
   changed register's cone is built from layout nets where they carry the function and
   proved equal to the new netlist. Release 1.2 holds the three partition registers of
   ECO 2 in spare flops, which the tool is told by the mapping report of ECO 2; the
   derivative's copied clock gates are left out of the comparison.
3. ``flow/eco3.tcl`` applies the patch on the routed database, places the new cells on
   fill beside the cells that they join, routes the changed nets, repairs slew and hold
   on those nets only with buffers on fill, and lays fill again. No placed cell moves or
   changes size, no spare cell is taken, and the stage fails otherwise
   (``build/DIR/stage/changes.rpt``).
4. The flow's final report and GDS step, and the views, follow with the layout's own
   settings file. The stage and these steps keep to eight threads whatever ``THREADS``
   is, since the router's result can depend on the thread count.

``signoff/giglio_llc_eco3.toml``, ``giglio_llc_1ghz_eco3.toml`` and
``giglio_llc_2m_eco3.toml`` sign the results off with the limits of the layouts that
they edit and a frozen table against each of those layouts that keeps pins, pin order,
outline, placement and clock tree, with the removed cell of the old cone as the only
exception. ``make KEY-signoff`` runs each with the project's own checks, their bad
inputs and the patch proof's bad input.

ECO 4: clock-tree slew on the 1.0 GHz grade
-------------------------------------------

ECO 4 gives release 1.6. On the grade's ECO 3 layout (release 1.5), and on its release
1.3 layout before it, the sign-off command's parasitics put 61.0 ps of slew at SS on
``clkbuf_leaf_159_clk/A``, over the 60 ps that the constraints set on clock paths
(``set_max_transition -clock_path``). The pin is the far end of an 83 um branch of
``clknet_leaf_65_clk``, which ``clkbuf_leaf_65_clk`` (``BUFx12f_ASAP7_75t_L``) drives
to three leaf buffers and one SRAM clock buffer. The project's own slew check had read
the pin at about 56 ps, from an extraction that gives vias no resistance; it now reads
an extraction with the kit's via resistances (``extract_spef_vias``).

ECO 4 changes no function, so it has no patch and no synthesis of its own: its layout
keeps the ECO 3 copy's RTL and netlist. ``eco/eco4.mk`` runs:

1. The own checks' extraction script with the kit's via resistances, by the open
   extractor, on the ECO 3 layout's DEF (``build/1ghz_eco4/stage/start_vias.spef``;
   ``tools/README.rst`` says why).
2. ``flow/eco4.tcl`` on the ECO 3 database: every pin of the clock network is timed at
   both corners in the functional mode on those parasitics, and the driver of each pin
   over 58 ps, 2 ps under the limit, takes the SLVT cell of its function and size, whose
   layout differs only in its threshold implants. The stage fails if a pin stays over
   the target, if a driver has no such cell, or if any other cell changed, moved, came
   or went (``build/1ghz_eco4/stage/slew.rpt``).
3. The flow's final report and GDS step, and the views, follow with the grade's settings
   file, at eight threads.

On the ECO 3 layout one pin was over the target, and ``clkbuf_leaf_65_clk`` became
``BUFx12f_ASAP7_75t_SL``. ``signoff/giglio_llc_1ghz_eco4.toml`` signs the result off with
the grade's limits and a frozen table against the ECO 3 layout that keeps pins, pin
order, outline, placement and clock tree, with that buffer as the only exception, and
every wire, via and fill cell on M1 to M9. ``make grade-eco4-signoff`` runs it with the
project's own checks, their bad inputs and the stage's bad input (a 20 ps target, which
must fail).
