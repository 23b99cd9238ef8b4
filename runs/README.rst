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
The ``placement`` rows come from the CI run of commit ``3f05bd3``.
The record ``placement.rst`` describes the causes and fixes between them.

=================  ========  =========  =========  =========  ========  =====  =========  ==========
Run                Stage     WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Cells      Cell area
=================  ========  =========  =========  =========  ========  =====  =========  ==========
first placement    place     -8.503     -15207     -0.70      not run   --     155,617    not kept
placement          place     +0.131     0          -0.712     not run   --     139,011    2.85 mm2
placement          route     +0.257     0          -0.048     17,079    0      151,682    3.05 mm2
=================  ========  =========  =========  =========  ========  =====  =========  ==========

Overflow is the global router's last count of tracks over capacity (on
9,214 gcell edges). The detailed router still ended with no violation. The
placed figures use placement parasitics and the routed ones the flow's
extraction. The routed row's hold figure is the flow's. Sign-off's timing
group on an earlier routed layout read -0.332 ns of hold into the SRAM data
pins (see the record).
