clean-2: make signoff from a clean checkout of e535c9e (stopped)
===============================================================

``make -j2 signoff THREADS=4`` on a fresh clone of e535c9e with an empty build folder, started at
17:02. At 19:44, the last look before this record, it had built all three levels to GDS and
their views and was in the top's sign-off run, where it was then stopped for the landing; the
own scripts had not started, so the run has no last line and is not a clean make signoff record. clean-1 remains that record.

What it had shown by then:

- tile: ``SIGNOFF PASS`` (27 checks); searcher: ``SIGNOFF PASS`` (27 checks).
- top: every flow stage repeated the session build of signoff-4 to the tenth of a picosecond:
  routed setup -11.7 ps and hold -28.9 ps; ECO rounds ending at -27.7, -1.6 and +4.8 ps of setup;
  final stage setup +4.8 ps and hold -13.1 ps at SS. Its ECO round 1 ran with buffer removal off
  and came out the same as the session's round 1 with it on.
