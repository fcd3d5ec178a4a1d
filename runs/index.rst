Runs
====

Each row is one run that decided something. Slacks are in ns at the slow
corner (setup) and the fast corner (hold where a tree exists), from the
router's own timing unless the row names sign-off. Area is standard-cell area.
The records beside this page give the paths and reasons. A commit with a
trailing + ran with changes that were committed only later.

=====================  ========  ===================  =======  ======  =======  ========  =====  ==============  ============================
Run                    Commit    Stage reached        WNS      TNS     Hold     Overflow  DRC    Area (mm2)      Record
=====================  ========  ===================  =======  ======  =======  ========  =====  ==============  ============================
quadrant synth 1       dd826b7   synthesis            -1.34    -235.5  n/a      n/a       n/a    0.379           `synthesis <synthesis.rst>`__
top synth 1            dd826b7   synthesis            +1.95    0       n/a      n/a       n/a    0.118           `synthesis <synthesis.rst>`__
quadrant place 1       e20adb2   placement            +1.12    0       -0.37    n/a       n/a    0.459           `placement <placement.rst>`__
top place 1            e20adb2   placement            +1.14    0       n/a      3 edges   n/a    0.201           `placement <placement.rst>`__
quadrant place 2       667e94e   placement            +0.74    0       -0.34    n/a       n/a    0.460           `placement <placement.rst>`__
top place 2            c51ab2c   placement            +1.67    0       n/a      0         n/a    0.203           `placement <placement.rst>`__
quadrant route 1       d78a638   detailed route       +1.22    0       +0.09    2158      0      0.468           `quadrant route <quadrant_route.rst>`__
quadrant route 4       d78a638   sign-off             +1.10    0       +0.09    0         0      0.475           `quadrant route <quadrant_route.rst>`__
top route 4            5fc7b49   partial sign-off     +1.01    0       -0.148   0         0      0.228           `top route <top_route.rst>`__
top route 5            5fc7b49   partial sign-off     +1.08    0       +0.041   0         0      0.228           `top route <top_route.rst>`__
quadrant sign-off      d78a638   SIGNOFF PASS         +1.10    0       +0.088   0         0      0.475           `sign-off <signoff.rst>`__
top sign-off           5fc7b49   SIGNOFF FAIL         +1.08    0       +0.041   0         61     0.229           `sign-off <signoff.rst>`__
quadrant sign-off 2    322f567   SIGNOFF PASS         +0.97    0       +0.097   0         0      0.479           `cuts <cuts.rst>`__
top sign-off 2         12b05f4   SIGNOFF FAIL         +1.19    0       +0.038   0         0      0.230           `top fixes <top_fixes.rst>`__
top route 6            69457d9   detailed route       +1.26    0       +0.042   0         0      0.232           `top fixes <top_fixes.rst>`__
top sign-off 3         69457d9   SIGNOFF PASS         +1.12    0       +0.027   0         0      0.232           `top fixes <top_fixes.rst>`__
clean rebuild          7a1b6a4   every step passed    +1.12    0       +0.027   0         0      0.232           `release <release.rst>`__
quadrant sign-off 3    3df46e7   SIGNOFF PASS         +0.97    0       +0.097   0         0      0.479           `survivors <survivors.rst>`__
top sign-off 4         838936e   SIGNOFF FAIL         +1.12    0       +0.027   0         0      0.232           `top fixes <top_fixes.rst>`__
top sign-off 5         3df46e7   SIGNOFF PASS         +1.12    0       +0.027   0         0      0.232           `survivors <survivors.rst>`__
clean rebuild 2        522e447   every step passed    +1.12    0       +0.027   0         0      0.232           `release <release.rst>`__
quadrant sign-off 4    40ab173   SIGNOFF PASS         +0.97    0       +0.097   0         0      0.479           `release <release.rst>`__
top sign-off 6         40ab173   SIGNOFF PASS         +1.12    0       +0.027   0         0      0.232           `release <release.rst>`__
frozen release, quad.  27a08b3   SIGNOFF PASS         +0.97    0       +0.097   0         0      0.479           `release <release.rst>`__
frozen release, top    27a08b3   SIGNOFF PASS         +1.12    0       +0.027   0         0      0.232           `release <release.rst>`__
ECO quadrant           a20b0ac   SIGNOFF PASS         +0.61    0       +0.083   0         0      0.486           `ECO <eco.rst>`__
ECO top                a20b0ac   SIGNOFF PASS         +0.64    0       +0.040   0         0      0.236           `ECO <eco.rst>`__
release 1.0            b45d40c   every step passed    +0.61    0       +0.027   0         0      0.486, 0.236    `release <release.rst>`__
grade quadrant 1       9df52f1   SIGNOFF FAIL         +0.60    0       +0.100   0         0      0.487           `grade <grade_110.rst>`__
grade quadrant 2       3fefe75   SIGNOFF PASS         +0.60    0       +0.100   0         0      0.487           `grade <grade_110.rst>`__
grade top 1            3fefe75   SIGNOFF FAIL         +0.47    0       +0.055   0         0      0.226           `grade <grade_110.rst>`__
grade quadrant 3       224b1c8   SIGNOFF PASS         +0.56    0       +0.111   0         0      0.487           `grade <grade_110.rst>`__
grade top 2            224b1c8   stopped, clocks      n/a      n/a     n/a      0         n/a    n/a             `grade <grade_110.rst>`__
grade top 3            ffb7caf   SIGNOFF PASS         +0.73    0       +0.055   0         0      0.225           `grade <grade_110.rst>`__
release 1.1            c302596   every step passed    +0.56    0       +0.027   0         0      0.487, 0.225    `release <release.rst>`__
late bin quadrant      a1e225c   function checks      n/a      n/a     n/a      n/a       n/a    n/a             `late-bin bench <late_bin_bench.rst>`__
late bin top           a1e225c   function checks      n/a      n/a     n/a      n/a       n/a    n/a             `late-bin bench <late_bin_bench.rst>`__
late bin quadrant 2    f7a38ff   SIGNOFF PASS         +0.61    0       +0.083   0         0      0.491           `late bin <late_bin.rst>`__
late bin top 2         f7a38ff   SIGNOFF FAIL         +0.64    0       +0.040   0         0      0.241           `late bin <late_bin.rst>`__
release 1.2, first     d22d790   1 step failed        +0.61    0       +0.040   0         0      0.491, 0.241    `release <release.rst>`__
late bin top 3         d22d790   SIGNOFF PASS         +0.64    0       +0.040   0         0      0.241           `late bin <late_bin.rst>`__
release 1.2            7423d27   every step passed    +0.61    0       +0.040   0         0      0.491, 0.241    `release <release.rst>`__
metal ECO quadrant     c4ce1a0   SIGNOFF PASS         +0.61    0       +0.083   0         0      0.491           `metal ECO <metal_eco.rst>`__
metal ECO top          b1d331f   stopped, LVS         +0.64    0       +0.040   0         n/a    0.241           `metal ECO <metal_eco.rst>`__
metal ECO quadrant 2   b1d331f   SIGNOFF PASS         +0.61    0       +0.083   0         0      0.491           `metal ECO <metal_eco.rst>`__
metal ECO top 2        0d10d7c   SIGNOFF FAIL         +0.64    0       +0.040   0         0      0.241           `metal ECO <metal_eco.rst>`__
release 1.3, first     bad1fb2   1 step failed        +0.61    0       +0.040   0         0      0.491, 0.241    `release <release.rst>`__
release 1.3            6239ad5   every step passed    +0.61    0       +0.040   0         0      0.491, 0.241    `release <release.rst>`__
stream fixes quad. 1   046dea3+  SIGNOFF FAIL         +0.61    0       +0.083   0         0      0.491           `stream fixes <stream_fixes.rst>`__
stream fixes top 1     046dea3+  SIGNOFF FAIL         +0.10    0       +0.050   0         0      0.237           `stream fixes <stream_fixes.rst>`__
stream fixes quad. 2   8ce6af9   SIGNOFF PASS         +0.61    0       +0.083   0         0      0.491           `stream fixes <stream_fixes.rst>`__
stream fixes top 2     8ce6af9   SIGNOFF PASS         +0.10    0       +0.050   0         0      0.237           `stream fixes <stream_fixes.rst>`__
release 1.4            8ce6af9   every step passed    +0.10    0       +0.050   0         0      0.491, 0.237    `release <release.rst>`__
grade fixes quad. 1    7b56e88+  SIGNOFF PASS         +0.56    0       +0.110   0         0      0.487           `grade stream fixes <grade_stream_fixes.rst>`__
grade fixes top 1      7b56e88+  SIGNOFF FAIL         +0.66    0       +0.063   0         0      0.235           `grade stream fixes <grade_stream_fixes.rst>`__
grade fixes top 2      989e4c1+  gate-level runs      n/a      n/a     n/a      n/a       n/a    n/a             `grade stream fixes <grade_stream_fixes.rst>`__
grade fixes quad. 2    bdf711a+  SIGNOFF PASS         +0.56    0       +0.110   0         0      0.487           `grade stream fixes <grade_stream_fixes.rst>`__
grade fixes top 3      23c55e1+  SIGNOFF PASS         +0.66    0       +0.063   0         0      0.235           `grade stream fixes <grade_stream_fixes.rst>`__
grade fixes top 4      ccf0145+  bench and mutants    n/a      n/a     n/a      n/a       n/a    n/a             `grade stream fixes <grade_stream_fixes.rst>`__
release 1.1.1          7199f7f   every step passed    +0.56    0       +0.063   0         0      0.487, 0.235    `release <release.rst>`__
=====================  ========  ===================  =======  ======  =======  ========  =====  ==============  ============================

Proofs have no slacks or areas and are listed apart. They ran with the
scripts of commit 2a60c77, and the routed quadrant is the one that the
sign-off of commit 40ab173 used.

==========================  ===================================  ======================================
Proof                       Result                               Record
==========================  ===================================  ======================================
routed quadrant netlist     equal to the RTL at every point,     `equivalence <equivalence.rst>`__
                            ``ctl_dropped[2]`` included
top mutant 27               equal at every port from reset       `survivors <survivors.rst>`__
quadrant mutant 99          equal at every port from reset,      `survivors <survivors.rst>`__
                            idle memory address held at 0
quadrant mutants 3 and 94   differ from the RTL, still survive   `survivors <survivors.rst>`__
==========================  ===================================  ======================================
