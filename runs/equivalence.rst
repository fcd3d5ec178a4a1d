Routed quadrant against its RTL
===============================

The sign-off's ``rtl`` check compares the routed quadrant with its RTL
register by register. On the frozen layout it passes, but one compare point,
the next state of ``ctl_dropped[2]``, rests on random cycles instead of a
proof. The project's own equivalence job, run on the routed netlist, now
proves that point together with the rest of the quadrant.

Sign-off's comparison
---------------------

The check was run alone on the frozen layout (``final.def`` and ``synth.v``
of the build that ``make signoff`` used at commit 40ab173, copied into the
build folder), from commit 27a08b3::

   signoff run signoff/quadrant.toml --only rtl -j 4 --out /var/cache/tdca-proofs/rtl-quadrant

It took 6.5 minutes and printed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 383 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 1 of 13627 compare points rest on 20000 random cycles (ctl_dropped[2])

The check's ``points.txt`` holds the single line ``undecided registers
ctl_dropped[2]``. Its items prove 4,106 of 4,107 registers' next states, all
74 outputs, clocks, resets and 1,264 macro inputs, and its 64 random runs
found no difference.

Cause
-----

``ctl_dropped`` counts the codes dropped since reset. Each cycle it adds the
16 flags of ``dropped_last`` to its own value and saturates at 65,535, so the
next state of every bit is a function of 32 register bits. None of the usual
reasons applies to bit 2:

* The register keeps its name and polarity. The synthesis name table lists
  ``ctl_dropped[2]`` as kept, with the same sense, like its 15 neighbours.
* Nothing moved across it. Its data input in the routed netlist is the same
  network of 78 gates as in the synthesized netlist once the 24 buffers are
  removed and sizes ignored, and its leaves are the 32 registers above.
* It is no constant. Its next state follows bit 2 of the sum (below), which
  takes both values.

The point is therefore a plain combinational equality that the comparison
left undecided: a 16-input count and a 16-bit addition with saturation,
which synthesis built from different adder cells than the RTL's sum. A
scratch script, which was not kept, evaluated the routed cone of bit 2 for
all 2^32 values of the 32 register bits and found it equal to bit 2 of the
saturated sum (179 s). Run on the cone of bit 3 it matched bit 3 (208 s), and
checked against the wrong bit it failed at once.

Proof
-----

``make equiv-final`` runs the project's equivalence job on the routed
netlist, as the placed netlist's job does: the router writes the netlist of
``final.odb``, ``scan_out`` is taken off the netlist and the reference, and
``scan_en`` and ``scan_mode`` are held at 0. The synthesis script and the
layout were not changed. The equivalence checker proved the routed quadrant
equal to the RTL at every output and register, ``ctl_dropped[2]`` included.
Its result lines are in ``tools/proof_logs.txt``.

===========================  ==============================  ==================================  ========
Run                          Netlist                         Result                              Time
===========================  ==============================  ==================================  ========
sign-off ``rtl``             ``final.def``                   13,626 of 13,627 points proved,     383 s
                                                             ``ctl_dropped[2]`` on random runs
``make equiv-final``         written from ``final.odb``      equal, every point proved           141 s
``make equiv-final-case``    the same, with the data inputs  not equal at ``ctl_dropped[1]``     155 s
                             of ``ctl_dropped[1]`` and
                             ``[2]`` crossed
===========================  ==============================  ==================================  ========

The make times include writing the netlist and the reference, at four threads.
The equivalence step of ``make equiv-final`` took 136 s of its 141 s. The
checker drops the 41,873 fill cells of the routed netlist, and nothing else.

Still open
----------

The sign-off's ``rtl`` check is unchanged, so its note on ``ctl_dropped[2]``
stays in every sign-off run of the quadrant. The proof here holds with
``scan_en`` and ``scan_mode`` at 0. Shift is covered by the project's scan
shift check, and glitches on clocks and resets are not looked for. The
top's routed netlist was not compared in this way.
