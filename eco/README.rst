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
