Bus tracks over the macro row and the monitor channel's mouth
=============================================================

Run: ``make`` at commit 1629e7c plus the supply fix (2026-12-24 02:20, netlist of the
8-entry RTL), logs ``2_4_floorplan_pdn.log`` and ``5_1_grt.log`` of the flow (design
review, findings 10 and 11).

Bus tracks. The pin-order script counts the M6 tracks over the macro row that no macro
power stack blocks, and puts each bus bit on one of them at both edges::

    [INFO FLW-0921] 1286 M6 tracks over the macro row are clear of the macro power stacks.

That is 1,286 tracks for 1,152 bits, so no bit had to go over the north band. The bus
nets are held to M6, and on the earlier routed layout (01:05) 99.1% of their length was
on M6.

Monitor channel. Global route of the whole block, bus included, ended with every edge
below its full capacity::

    [INFO GRT-9038] Overflow: 10373 tracks on 10313 gcell edges, 0 edges short of tracks.
    M6             1795421        924027           51.47%             2 /  0 / 10287
    [INFO GRT-9011] Tightest area (343.1, 94.6) (345.4, 96.9) um: 99% of what detailed
    routing can fill; 0.0% of the die is above 100%.

The overflow counts edges over the router's reduced capacity, almost all on M6 where the
bus runs; none is short of real tracks. The tightest spot of the die is the mouth of the
monitor channel (x 326.6 to 346.6 um) at the bottom corner of the monitor macro, at 99%.
It routed with no detailed-route marker, so the 20 um channel holds, with little to spare.

================================  ==========  ===========
Figure                            Plan        Measured
================================  ==========  ===========
free M6 tracks over the row       906-992     1,286
bus bits over the north band      some        0
tightest area, monitor channel    --          99%
gcell edges short of tracks       0           0
================================  ==========  ===========
