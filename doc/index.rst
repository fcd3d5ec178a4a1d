tdca
====

``tdca`` is the shared-TDC allocator and histogram engine of a 256-zone SPAD
ranging sensor on IHP SG13G2. It arms 64 converters for 256 macropixels and
keeps a 128-bin histogram of arrival times for each macropixel.

* `Interface <interface.html>`__: ports, registers, command and readout
  formats, resets and the outcome where requests meet.
* `Specification <specification.html>`__: the design, its floorplan, clocks,
  power grid, scan, timing budgets, verification plan and the kit update.
* `Integration notes <integration.html>`__: the hand-off views and what the
  chip top connects and times.
* `Design review <design_review.html>`__: the faults found in the plan before
  design work, their fixes and the tests that cover them.

Releases
--------

* `Release 1.0 <release_1_0.html>`__: the frozen build and the kit-update ECO.
* `Release 1.1 <release_1_1.html>`__: the 110 MHz speed grade.
* `Release 1.2 <release_1_2.html>`__: the late-hit bin, by functional ECO with
  spare cells.
* `Release 1.3 <release_1_3.html>`__: a metal-only ECO on release 1.2's spares.
* `Release 1.4 <release_1_4.html>`__: the refusal, status-frame and cut-flag
  fixes, with the top laid out again around release 1.3's quadrant.
* `Release 1.1.1 <release_1_1_1.html>`__: release 1.4's four mends at the ports
  in the 110 MHz grade, with the grade's top laid out again.
