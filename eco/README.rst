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
