Release 1.3: metal-only ECO
===========================

Release 1.3 will change release 1.2's routed layouts through its spare cells
and wiring alone, so that ``DEAD_TIME`` resets to 6 and status word 0 carries
the ``REVISION`` field.
