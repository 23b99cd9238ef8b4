..
   ----------------------------------------------------------------
   README.rst
   Table of layout runs
   ----------------------------------------------------------------

====
Runs
====

Every layout run of the full design that reached a stage is listed below,
with the slow-corner figures of the func mode from the flow's own reports.
The record ``placement.rst`` describes the causes and fixes between them.

=================  ========  =========  =========  =========  ========  =====  =========  ==========
Run                Stage     WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Cells      Cell area
=================  ========  =========  =========  =========  ========  =====  =========  ==========
first placement    place     -8.503     -15207     -0.70      not run   --     155,617    not kept
placement          place     +0.150     0          -0.718     not run   --     138,932    2.86 mm2
placement          route     -0.008     -0.008     -0.064     19,022    0      154,170    3.07 mm2
=================  ========  =========  =========  =========  ========  =====  =========  ==========

Overflow is the global router's last count of tracks over capacity (on
8,563 gcell edges). The detailed router still ended with no violation. The
placed figures use placement parasitics and the routed ones the flow's
extraction. The routed row's hold figure is the flow's. Sign-off's timing
group on an earlier routed layout read -0.332 ns of hold into the SRAM data
pins (see the record).
