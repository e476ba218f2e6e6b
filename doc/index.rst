========
Symi-TSS
========

Symi-TSS is the FCP read-data transmit sequence scheduler for two 64GFC target
ports, built as one hard macro in ASAP7 at 800 MHz. Its documents are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Content
   * - Symi-TSS specification
     - the design, its rules and units, memories, resets and modes, sizes
       and margins, floorplan, clocking, the plans of releases 2.1 and 3.0 and
       the verification plan
   * - Symi-TSS interface
     - every port, format and register, and the outcome where requests meet
   * - Symi-TSS integration
     - views, port budgets, clocks, resets, IR drop and estimates for the chip
   * - Symi-TSS models
     - the Murphi models of the messages and the context pipeline, and what
       they leave out
   * - Symi-TSS design review
     - the findings of the plan reviews, their fixes and the runs that cover
       them
   * - Symi-TSS releases
     - each release's commit, command and verdict, its release notes and known
       misses, and the figures of each release
