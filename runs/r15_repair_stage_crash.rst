==========================================
R15 The repair stage on R13's routed design
==========================================

``make post-route ROUTE_CORES=8`` with commit 0e811aa on R13's routed
database (a copy of the build folder in a second checkout of the same
commit), meant to go on to fill, GDS and the full sign-off run while the
trees were reworked (R16, R17).

* Antennas: three rounds of ``repair_antennas`` and ``detailed_route``.
  Violating nets before each round: 375, 20 and 3 (644, 40 and 4 diodes).
* Timing on the stage's own extraction (then still the platform's rules):
  setup met, hold -1.088 ns slow (530 endpoints) and -0.475 ns fast (656).
  Sign-off had read setup -2.984 ns on the same routes with the kit's rules
  (R14), so this extraction did not correlate; the stage now extracts as
  sign-off does (R16).
* Hold repair found 752 endpoints. Every buffer it placed rerouted its nets
  globally (the incremental router was active); after about half an hour
  the run stopped in the router: ``DRT-9419``, an instance missing
  from the router's own copy of the design, which the antenna rounds'
  detailed routes had built in the same session.

Nothing after the repair stage ran: no fill, GDS or sign-off run on R13.
Fix (c92f26c): the antenna rounds are a stage of their own
(``flow/antennas.tcl``), and the timing repair starts from their database in
a fresh session.
