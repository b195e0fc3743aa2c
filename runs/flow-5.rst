Flow run flow-5
===============

Run ``flow-5`` reads the databases of run ``flow-4``, trial F (the flow of
commit 6a237c2 from the clock tree database of run ``flow-3``, trial D). It
asks two questions: can the functional ECO's antenna rounds skip pin
access, and why does the global router take nets far round their pins (open
in design review row F7)? It changes nothing in the flow. Each step ran on
3 threads in a scratch folder, beside the release run ``signoff-9``, so its
times are only a guide. The scripts are under ``runs/flow-5/``, with the
scratch paths they ran on.

Detailed routes without pin access
----------------------------------

Each detailed route of the ECO starts with pin access over the whole block:
5 min 13 s to 5 min 58 s of each of its six routes on 6 threads in run
``signoff-8`` (``DRT-0267`` after ``DRT-0165`` in its ECO log), about a
third of each round. The command has a flag ``-no_pin_access``.
``runs/flow-5/pa_test.tcl`` loads trial F's final database, removes the
fill, puts a buf_4 in front of 20 sink pins of two-pin nets (the script's
antenna fallback), routes them globally and then calls ``detailed_route
-no_pin_access``. It ran twice. Both times OpenROAD aborted at the start of
the route (signal 6, exit code 134, in
``drt::io::GuideProcessor::coverPins``), after reading the technology and
before any routing. Pin access therefore cannot be left out of a route on a
changed database, and each antenna round keeps its cost. No run with pin
access followed on the same change, since nothing was to be compared.

Why the global router takes detours
-----------------------------------

``runs/flow-5/cong.tcl`` routes trial F's clock tree database globally with
the settings of ``flow/route_global.tcl`` (layers, adjustments, 50
congestion rounds), and writes the gcells over capacity after each round.
``runs/flow-5/overflow.py`` counts them (``runs/flow-5/overflow.txt``):

- After round 2, 4,146 gcells are over capacity by 4,568 tracks in all.
  3,321 of those tracks lie on gcells of zero capacity: pattern routes that
  run upright straight over the SRAMs, 1,610 over bank 0 and 1,019 over
  bank 4, the lower row. The rest lies mostly in the central channel (910
  upright, 72 across) and in the logic band below the banks (210).
- The rounds then move these routes off the macros: 1,851 gcells after round
  3, 333 after round 5, 54 after round 10, 2 after round 22, and none at the
  end (4 min 56 s to 5 min 7 s for the route).

The routes that are moved off the macros go round them, and that is where
the detours begin. ``runs/flow-5/detours.py`` applies the test of
``flow/detours.tcl`` (guides over 2.5 times the half perimeter plus 300 um
and over 800 um) without the slew limit:

- On this first global route, 177 nets pass the test
  (``runs/flow-5/detours_first_route.txt``). Their farthest guide lies in
  the logic band below the banks for 94 of them, in the central channel for
  72, and at the core's left or right edge for 11.
- In trial F's final global route database, after repair, diodes and the
  detour buffers, 167 nets still pass it
  (``runs/flow-5/detours_trial_F_end.txt``): 94 in the logic band, 70 in
  the central channel, 3 at the left edge. None of them has a load over
  0.7 ns after the buffers, by the stage's own test (trial F's log).
- The 30 slow nets that trial F buffered had their far point at the core's
  edges or in the channels between banks for 18 of them (trial F's log),
  against 11 of 177 on the first route. Of those 18, nine carry the names
  that repair gives new nets (``netNNNNN``), six are nets of the buffers at
  the channel mouths (``mouth_*``), and three are bank data and address
  nets. Whether the first route or the incremental routes after repair gave
  them their detour was not read: the stage keeps no guides between its
  passes.
- The channels between banks are not full at their middle.
  ``runs/flow-5/gaps.py`` counts the nets whose guides cross the middle of
  each channel (``runs/flow-5/gaps.txt``): 21 to 36 on met1 for about 98 to
  106 tracks, and 9 to 32 on met3 for about 76 to 82. The strips between
  the banks and the core's edges carry 484 nets (left) and 522 (right).

So the detours begin with the negotiation that moves the first pattern
routes off the lower row of SRAMs. The congested places are the central
channel and the logic band next to the lower banks, not the channels
between banks. Which nets the first routes take over the lower row, and
whether placement could keep them off it, was not read. A wider central
channel would change the outline, which is frozen. The item stays open in
design review row F7, and the buffers at the far point of a detour
(``flow/detours.tcl``) stay in the flow.
