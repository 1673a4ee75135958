Giglio-LLC design review
========================

Before any design work the plan was reviewed by reviewers who had only the requirements
and the plan. Each hunted one kind of failure across the whole design (ordinary
operation, then limits, errors and mode changes, then the budgets). They worked concrete
cases through the plan step by step, recomputed its budgets, and reported only faults
that they could show with a failing case. Rows 1 to 13 are that review's findings, and
the plan was fixed for each. Rows 14 to 18 are cases found later by a
second reading of the plan and the requirements, in which nothing was run. Rows 19 to 23
concern release 1.2 (ECO 2), which adds the partition to ``ERR_LOG`` in metal only on the
release 1.1 layout. Rows 24 to 28 concern release 1.3, the 1.0 GHz grade, a new layout of
release 1.2's function on the same outline. Rows 29 to 32 concern release 1.4, the 2 MB
derivative ``giglio_llc_2m`` with 16 ways.

Every fix below is part of the Giglio-LLC specification. A test named in the last column
is a run of the top-level testbench (``+test=NAME``), and "runs:" names the run record in ``runs/``
that checks a layout finding. A check named with ``giglio_llc_eco2`` is a check of the
sign-off command under that configuration, and ``clock_arrival`` and ``vt_util`` are the
project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 34 14

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - ``RD X`` hits way 4 and buffers its age update while other-set lookups keep
       macro 4 busy. ``WR X`` then writes state M into way 4, and the buffered word
       drains later and writes state E back, so the dirty line is evicted without
       ``FILL_EVICT`` (or, after ``INV X``, the line comes back valid).
     - serious
     - Any write to a set and way retires that way's pending entries for that set whose
       update its word already includes, and a state write from a hit carries age 0.
     - ``ordering``, the pipeline model
   * - 2
     - A miss that takes way 7 drops a pending age update of way 3 in the same set, so
       the line in way 3 ages and is evicted where the model keeps it. A lookup held
       behind a fill can also make an entry newer than the fill, which drains first and
       is then overwritten.
     - serious
     - A write retires only entries of the ways it writes, and only those its word
       includes. An entry made after a pending write's word was formed drains after that
       write.
     - ``ordering``, the pipeline model
   * - 3
     - A ``CFG_RD`` of the drop count right behind an ``RD`` that drops its age update
       reads at IS before the ``RD`` reaches RC, and returns one less than the
       request-order value. A counter read behind a sampled hit, and a fixed-quota write
       or a quota install behind a miss, fail the same way.
     - serious
     - Configuration requests are held at IS until every earlier request has passed V2.
       The epoch end and the quota install are ordered by the epoch and generation bits
       of each response (see row 17).
     - ``ordering``, ``monitor``
   * - 4
     - Two lookups to one set arrive one clock apart on an idle block. Holding the second
       until the first has passed V2 puts its bank command 10 to 11 clocks after its
       arrival, past the bound of 8.
     - serious
     - The second lookup is held one clock only, and the first one's V2 result is
       forwarded into its V1 input, with a same-line compare. A request on an empty queue
       issues ahead of waiting fills unless the fill buffer is full.
     - ``sameset`` (``FIGURE bank_latency_clk``)
   * - 5
     - Partition p's sample offset changes from 5 to 9. Clearing its 32 entries in the
       single-port macro takes 32 slots, so p's next sample to set {3, 9}, with a tag
       recorded for {3, 5}, counts a stale shadow hit. A pending write-back can also
       restore an old entry after the clear.
     - serious
     - One valid flop per shadow entry (256 flops), so the write empties p's 32 entries
       in one clock, and p's pending write-backs are dropped.
     - ``monitor``
   * - 6
     - Partition p has quota 0, owns no line in the set, and way 5 is invalid. The
       quota-0 rule, the invalid-way rule and the quota rules give three different
       outcomes, since their order was not stated.
     - minor
     - The rules are ordered: quota 0 with no own line, then an invalid way, then the
       quota rules.
     - ``quota``
   * - 7
     - Four samples by one partition to four sampled sets arrive one per clock. The hold
       looked only at the write-back buffer's current fill, so the third and fourth
       write-backs are lost while their counter increments stand.
     - serious
     - The buffer's room is counted together with the samples in flight. Since row 16,
       a sample that finds no room is skipped and flagged rather than held.
     - ``monitor``, the pipeline model
   * - 8
     - A reset of the bus domain for its minimum of 8 ``bus_clk`` cycles in mid-stream
       zeroes 8 to 10 words in each direction, and the bus has no handshake that could
       tell the sender.
     - serious
     - The bus registers have no reset and no reset port. They pass the fabric's own
       idle word while the fabric is in reset.
     - ``bus``
   * - 9
     - ``rst_n`` alone in mid-traffic clears the slice's response credits while the mesh
       stop, not reset and with empty buffers, has none to return, so the first response
       waits forever. The mesh stop also keeps its unspent request credits and then gets
       16 more. With a shared reset, a credit returned one clock before the slice leaves
       reset is lost.
     - serious
     - ``rst_n`` resets both ends of both links, and the mesh stop returns its response
       credits only after the slice's first ``req_credit`` pulse.
     - ``reset``, the link model
   * - 10
     - The macro row has 2,603 M6 tracks. The macros' power stripes (every 0.384 um) and
       the channel rails (every 0.27 um) need M6 landings on two pitches, which leaves
       only 906 to 992 tracks straight across the row for 1,152 bus bits.
     - serious
     - A bit may change track inside each channel, and over a macro needs only a track
       clear of that macro's own stacks, which are few and aligned in every column. The
       pin order is written from the free-track count, and bits that do not fit run over
       the north band.
     - runs: ``2026-12-24_bus_tracks_monitor_channel``
   * - 11
     - 523 nets leave the monitor macro's edge, and a 10 um channel has 485 M3 and M5
       tracks before the power stacks, clock and hold buffers take theirs.
     - serious
     - The monitor channel is 20 um wide and holds the monitor's registers, compare and
       move-to-front logic, so only the sampled result goes north.
     - runs: ``2026-12-24_bus_tracks_monitor_channel``
   * - 12
     - With the derated clock to output and setup of RVT scan flops (about 160 ps) and
       the clock-path derate on about 250 ps of unshared tree (about 35 ps), a stage has
       about 880 ps, not 980 ps. IS also carries about 200 ps of wire to the far channel
       bottoms. Getting 980 ps back needs SLVT flops, 17 to 21% of the cells against the
       limit of 28%.
     - serious
     - The budget is 880 ps per stage with RVT or LVT flops, and the same-set compare is
       made at RX against the sets in flight.
     - runs: ``2026-12-24_placed_timing_bus``
   * - 13
     - The flop estimate is about 1,800 short. The named structures add up to 8,389
       flops, and holding the 12 read words to V2 for aging, the queues and the
       configuration add about 1,900 more.
     - minor
     - The budgets use about 10,300 flops and 8,700 um2 of cells, and the outline is
       sized from the first synthesis.
     - runs: ``2026-12-23_first_synthesis``
   * - 14
     - ``RD X`` misses and sends a ``FILL`` to way w. Two clocks later a second ``RD X``
       hits way w, and its ``READ`` reaches the bank before the memory data of the fill,
       so the bank returns the old line's data. A later fill that evicts the line can
       overtake the first one in the same way.
     - serious
     - The data bank holds a command to a set and way until the earlier ``FILL`` there has
       its data, matched by ``bank_txn``, and keeps taking commands for other ways. The
       block does not wait, which would cost throughput and the latency bound.
     - ``bankorder``
   * - 15
     - Parity is checked at RC, but nothing says what a bad word does. A lookup can hit
       on a corrupted tag, or take the bad way as its victim and rewrite it with good
       parity, and the testbench cannot predict the response or the bank command.
     - serious
     - A parity error in any way read gives an error response with no hit, allocation,
       tag write or bank command. ``ERR_INJECT`` makes the next fill write a bad word, so
       the case can be tested.
     - ``parity``
   * - 16
     - A partition streams through its own sampled sets (a stride of 64 sets), so every
       lookup is a sample that needs a read and a write-back of the monitor macro. The
       hold of row 7 then stops every other lookup, which halves the stream, below 0.72
       lookups per clock, and pushes lookups past the 8-clock bound.
     - serious
     - The monitor never holds a lookup. A sample without write-back room is skipped,
       flagged in its response and counted.
     - ``monitor``
   * - 17
     - Ordered like configuration requests, every epoch end and quota install drains the
       pipeline at IS. A lookup that arrives on an empty queue at that moment waits for
       the earlier requests to pass V2, and its bank command leaves up to 11 clocks after
       its arrival.
     - serious
     - Neither stops issue. The epoch end takes effect at the monitor's update point and
       the install at the victim search (V1), and the epoch and generation bits of each
       response give the order.
     - ``quota``, ``workload``
   * - 18
     - The allocator run starts from the fixed quotas that stand at the epoch end. A
       ``FIXED`` write during the run changes the fixed sum under it, so the install can
       hand out more than 12 ways or give ways to a partition that is now fixed, and the
       model cannot tell which settings were used.
     - serious
     - The fixed settings are latched at each epoch end, and a ``FIXED`` write reaches
       the active quotas only through a later install.
     - ``quota``
   * - 19
     - The ECO 1 stage reroutes every net it touches on M2 to M7, and the router also
       shifts neighbouring wires and the clock trunks. A plain incremental route of
       ECO 2 then changes M6 and M7 and the frozen layers check fails. Lowering the top
       routing layer on the routed database does not help, because the router stops
       at the old guides.
     - serious
     - The changed nets are routed in a separate session from the release 1.1 DEF,
       with every other net's wiring held as fixed special wiring and the changed nets
       kept to M2 to M5, and their wiring is merged into the patched layout. New
       branches join a net at a pin or at its wiring on M5 or below.
     - frozen check of ``giglio_llc_eco2``, its layers holding M6 to M9 and their vias
   * - 20
     - 28 of the 82 spare flop pairs hang on ``bus_clk`` leaves, some near the top of
       the bus column within reach of the error log. A field flop on ``bus_clk`` makes
       unsynchronized crossings from ``v1_part`` and into the read path, and moving its
       clock pin to a ``clk`` leaf changes the frozen clock tree.
     - serious
     - Only spare flops on ungated ``clk`` leaves are used. A spare flop stands beside
       its leaf buffer, not in its cluster, so the inventory counts each flop where it
       stands.
     - crossings, clocks and frozen checks of ``giglio_llc_eco2``
   * - 21
     - At the slow corner an x1 spare gate or a spare flop reaches the 120 ps data slew
       limit after about 40 um of wire. The three read mux bits come from three
       clusters 40 um apart and the flops stand elsewhere, so hops of 40 to 60 um fail
       slew, and only the clusters' buffers and inverters can mend slew and hold.
       ``SDFHx1`` has only a QN output, and the first estimate left out the inverters
       this needs.
     - serious
     - Before any layout a script maps the patch onto named spare cells, with each hop
       within its driver's reach (about 40 um for an x1 gate or a spare flop, 85 um for
       a ``BUFx2``). The edited netlist is then timed with the grade's derates, setup
       and hold at both corners, before routing.
     - the mapping's timing run, then the slack and electrical checks of
       ``giglio_llc_eco2``
   * - 22
     - The ECO 1 patch tool copies each changed register's cone and removes released
       cells that fed only the old logic, and the ECO 1 stage adds spare cells, repair
       buffers and filler. Run for ECO 2, they fail the frozen ``base_layers`` and
       ``placement`` checks, and editing them would change the release 1.1 layout that
       ECO 2 starts from.
     - serious
     - ECO 2 has its own patch and stage scripts. They keep the released read logic of
       each changed bit and add the new term at its output from spare cells. The ECO 1
       scripts are not changed.
     - frozen check of ``giglio_llc_eco2`` with no exception, and the release 1.1
       layout rebuilt byte for byte
   * - 23
     - The new flops have no reset pin, so reset reaches them only through the data
       input. No test reads the field after a reset in mid-traffic that follows an error
       from a non-zero partition, in a read right behind the error lookup, or after a
       clear right behind it.
     - minor
     - These cases are added to the parity run and checked against the reference
       model, which carries the partition.
     - ``parity`` on the patched copy, failing on the release 1.1 RTL
   * - 24
     - Synthesis builds each path just fast enough for its clock. At 1.0 ns it upsizes
       and restructures, while the core is fixed at about 99,000 um2 and release 1.0
       starts at 53.7%, so about 300 um2 more cells (4% of the synthesized area) would
       take the starting utilization past its 53% target.
     - serious
     - Synthesis holds the grade's cell area within about 250 um2 of release 1.2's
       netlist (LVT has the RVT footprint). The rest of the time is won after
       placement, and the starting utilization is checked on the first 1.0 GHz netlist
       before any layout run.
     - ``vt_util`` on the grade's layout
   * - 25
     - If the grade passed its values into the block's floorplan, grid, pin and
       clock-tree scripts, make would rerun every released stage whose inputs changed.
       One moved buffer or renamed generated cell of release 1.0 and the 80 cells that
       ECO 1's frozen exceptions name match nothing, so ``giglio_llc_eco1`` fails and
       releases 1.1 and 1.2 are no longer rebuilt byte for byte.
     - serious
     - The released scripts and settings stay as they are. The grade's settings file
       includes the block's and sets its values after it, and where a released script
       must take a grade's value, its default keeps the block's output.
     - ``make signoff`` compares the three released layouts with the checksums of
       their release runs
   * - 26
     - The chip's clock tree is balanced to the block's mean ``clk`` arrival (290.8 ps
       at SS, 177.1 ps at FF in the integration notes). A new tree bounded only by
       350 ps that comes 20 ps earlier at FF makes every ``rsp_*``, ``req_credit`` and
       ``bank_*`` output reach the neighbours 20 ps earlier against a minimum delay of
       0, and one 20 ps later at SS takes 20 ps of the neighbours' 400 ps.
     - serious
     - The grade's mean ``clk`` arrival stays within 10 ps of release 1.2's at SS and
       FF, so the chip's tree needs no change.
     - ``clock_arrival`` on the grade's final layout, with the figures in the
       integration notes
   * - 27
     - The likeliest RTL lever is the V1 cone, which takes a same-set lookup's V2
       result by forwarding. Moving the owner counts to RC or splitting the quota
       compare changes what the forwarding must correct, and a wrong victim on
       back-to-back misses, age steps or pending fills to one set would pass a
       testbench that cannot gain a case for the new bypass.
     - serious
     - An RTL change for timing goes first into the pipeline's Murphi model, the
       specification and this table. Each new bypass gets directed cases in a bench
       patch of the grade's own, run beside the unchanged locked testbench.
     - the Murphi model run and the grade's bench patch, each failing on a copy
       without the new bypass
   * - 28
     - The hand-off named one Liberty model "at 1.0 GHz" and no trunk-layer report,
       though the grade has a new tree and its own trunks. A model written with both
       corners loaded hides hold, so the chip cannot check the grade's hold at FF.
     - minor
     - The grade's hand-off is the block's set built from its own layout, with one
       Liberty model for each corner, each written in a session of its own, and its
       own trunk-layer report.
     - the grade's view agreement runs, at each corner
   * - 29
     - With 12 read as 16, ``ERR_LOG``'s way field [27:16] runs into the partition
       field, so a parity error in way 14 alone from partition 0 reads back as
       partition 4 with no way set, and one in way 15 sets only the valid bit.
       ``FIXED`` keeps its enable at bit 4, so a fixed quota of 16 reads as an enabled
       quota of 0.
     - serious
     - At 16 ways ``ERR_LOG`` holds its ways at [27:12], ``FIXED`` its enable at bit 5
       with the quota in [4:0], and ``HITS`` fills 0x80 to 0xFF ("Giglio-LLC
       interface, The 2 MB derivative").
     - the derivative's bench, ``ways16_parity`` (way 15 alone and all 16 ways) and
       ``ways16_quota`` (``FIXED`` = 16 among 13 to 16), against the model
   * - 30
     - The block's tree took 324.7 ps to its far corner. The derivative's far leaves
       are about 57 um farther and its spare flops are on ``clk``, so the block's tree
       scaled to the new outline lands at 355 to 370 ps, over the 350 ps limit, with
       the clock slew near its 60 ps.
     - serious
     - The tree is budgeted for the new outline and the tree step stops above 335 ps
       at SS with the spares in place. The 1.0 GHz grade's builder settings read 400 ps
       there (the block's 419 ps), mostly behind clock gates whose registers stood at
       both ends of a way channel. Such gates are copied so that each group of registers within 40 um has its own,
       and the tree's buffers are SLVT.
     - the derivative's tree step (run record "The 2 MB derivative"), and the
       project's ``clock_skew``, ``clock_levels`` and ``clock_slew`` checks at both
       corners
   * - 31
     - Two of the block's sign-off runs at a time peaked at 39.3 GB of 47 GB. The
       derivative's run takes about 1.3 times the block's, so beside any released run
       the pair reaches about 46 GB, and an out-of-memory kill would fail the
       unattended ``make signoff``.
     - serious
     - The derivative's sign-off runs alone after the two released streams, unless its
       recorded peak beside the largest released run stays under 40 GB.
     - the fresh-clone ``make signoff`` of release 1.4 with each stream's peak memory
       (run record "Release 1.4 sign-off from a fresh clone": the derivative 24,004 MiB,
       the largest released stream 22,983 MiB, so it stays alone)
   * - 32
     - Release 1.2 closed with the monitor class at +58.7 ps and RAM to RC at +86.2 ps,
       under V1's +105.5 ps, and the monitor logic moves east with its macro. With the
       bus column at the centre of the row, the east side of the bus register has
       about 287 um of wire.
     - serious
     - Every class is read against release 1.2's at placement, after the tree and
       routed, the monitor, RAM to RC and V1 first, and the bus column stands between
       ways 7 and 8, 14 um west of the die's centre.
     - the timing-by-class table of run record "The 2 MB derivative", with the bus
       class in it
