Routing
=======

These runs took the block from the placed database to a clean detailed
route. They ran on the netlist synthesized from the RTL of the working tree
of that time (the completion and control units were not yet committed),
with each stage's figures judged at global route before detailed routing
was tried. Each stage took under a minute on eight cores.

Density 0.50
------------

The clock tree and global route of the first placement overflowed by
13,781 tracks on the first routes and 11,470 after the repairs, almost all
on the horizontal layers::

   M2   2787     M4   3325     M6   7440     (M3, M5, M7 under 100)
   Tightest area (306.7, 22.8) (308.9, 25.1) um: 119%; 6.6% of the die above 100%

Cells by unit showed the cause: at a target density of 0.50 the placer
packed the completion queues, the reclaim logic and the readout gather
between 240 and 420 um, east of the centre, and left the first 100 um of
the strip almost empty. The strip carries its traffic east and west, and
over the bank row only M6 runs that way, so the horizontal layers filled
where the logic was densest. The overflow by 20 um of x followed the
placement (south band 280 to 360 um: 1,000 tracks a bin).

Density 0.35
------------

0.35 is just above the least density that fits (the placer reports 0.31).
The logic then spreads along the whole strip, and overflow fell to 3,444
tracks, now only in the south band from 280 to 340 um and over the first
bank east of the centre. Setup after the tree's repair was +68.3 ps.

Router's own adjustments
------------------------

The platform reserves a quarter of every layer in the floorplan, which the
placer reads too. In global routing M2 and M3 now keep a fifth, M4 a tenth,
and M5 to M7 a tenth on top of their strap tracks (``global_route.tcl``).
Overflow fell to 415 tracks, all in the south band at 280 to 320 um.

Gather exits
------------

That spot is where the readout gather leaves the channel of the first
east pair and turns toward the centre, beside the completion queues. A soft
blockage over the south band, 30 um either side of each centre pair's
channel, holds it at 15% during global placement (25% left 202 tracks).
The repairs after the first routes (hold buffers above all) are routed
incrementally and left 12 single-track edges, so a last full pass follows
them (``global_route_done.tcl``).

Pin columns
-----------

The first detailed route ended with 755 violations, every one at
x = 258.7 um, the pin edge of the two context register files::

   Violations left: 308 Metal Spacing on M4, 146 Short on M4, 94 EolKeepOut on M4,
     68 Short on M6, 52 EolKeepOut on M5, 25 Cut Spacing on V5 ...
   37 at ( 258.66 89.36 ) - ( 258.87 90.72 ): more nets than tracks
   27 at ( 258.71 38.98 ) - ( 259.10 40.19 ): pins or wires hemmed in by obstructions or supply wires

The register files' pins are 24 nm squares on the macro's edge. On an
unmirrored macro (the contexts face west) the edge puts them exactly on an
M5 track, so the router reached each one with a via stack in that single
column, at a pin pitch of 0.19 um. The mirrored ID tables, with the same
pins off the track, routed clean. The register-file grid also had M5 straps
0.24 um inside the pin edge; they now keep 1.2 um clear of both long edges
(pitch 2.592 um), which alone left 787 violations. An M5 obstruction over
each on-track pin column of the unmirrored macros, placed after global
routing, has the router reach those pins on M4 as on the mirrored ones:
the next detailed route closed with no violation in 14 s.

Overflow at the bank edges
--------------------------

Over the bank row the gcell edges of M6 hold eight or nine tracks between
the straps. With a tenth of M6 held back, the last pass left one to five
single-track edges over the banks' pin edges on every netlist tried, at a
different place each time. The last pass now routes every net alike
(no timing weight) with all of M6 open, and ends without overflow; the
detailed router still closes with none.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Overflow (tracks)
     - Router DRC
     - Setup at SS (ps)
   * - density 0.50
     - 11,470
     - not run
     - +53.4
   * - density 0.35
     - 3,444
     - not run
     - +68.3
   * - router's adjustments
     - 415
     - not run
     - +29.0
   * - gather exits at 15%, last pass
     - 0
     - 755
     - +28.0
   * - M5 off the pin columns
     - 0
     - 0
     - +50.7 (extracted)

The routed database then had hold at +0.4 ps at FF; the routed ECO
(``eco.tcl``) added hold buffers and took it to +13.9 ps. Antenna checks
found nothing (ASAP7 has no antenna rules).

Not settled
-----------

Global routing's result varies by a few single-track edges from netlist to
netlist, so the rule that detailed routing starts only without overflow
(``make route`` stops otherwise) can stop a new netlist. The hold repair
inserts about 18,000 buffers over the flow (many of them on the scan paths
between neighbouring flops), which the density of 0.35 has room for but
which cost roughly a sixth of the placed cell area.
