Sign-off run signoff-10 (stopped, no release)
=============================================

Run ``signoff-10`` was meant as the release run: ``make signoff`` in a clean
clone beside the locked limits, with ``build/`` a link to an empty folder
under ``/var/cache``, 12 threads for the base and 6 for the ECO. It was
started twice and stopped twice by hand, so there is no release and no
``v1.0`` tag.

- On commit 11c889a at 04:59:21, stopped at 05:49 in the base's global
  placement. The ECO's first stage of that commit stops with DRT-1231 on
  this base (run ``flow-7``), so its ECO could not have been built.
- On commit 382a735 at 05:49:52, stopped at 07:37 in the base's
  ``eco_timing`` stage. That commit still held the pending row of the
  ECO's setup at ss, which sign-off fails once nothing fails under it
  (``flow-7``'s first sign-off), and the run would have ended about 4 h 45
  min after its start, past the working period.

Both started 1 h 06 min and more into the working period, not in its first
minutes. The second ran beside the trials of ``flow-7`` (4 threads).

What it showed
--------------

The base is rebuilt exactly: the second start's ``4_cts.odb`` and
``5_3_antennas.odb`` have the same MD5 sums as those of run ``signoff-9``
(commit 7cacbc7, same base RTL and flow, 12 threads). So the ECO trials on
``signoff-9``'s base (``flow-7``, ``eco-5``) start from the database that a
release run of the present commit builds.

Stage times of the second start (file times of its build), with
``signoff-9``'s:

.. list-table::
   :header-rows: 1

   * - Stage ends
     - ``signoff-10``
     - ``signoff-9``
   * - ``1_synth.v``
     - 4 min
     - 3 min
   * - ``3_1_place_global.odb``
     - 29 min
     - 27 min
   * - ``3_place.odb``
     - 37 min
     - 37 min
   * - ``4_cts.odb``
     - 42 min
     - 44 min
   * - ``5_1_route_global.odb``
     - 1 h 08 min
     - 1 h 13 min
   * - ``5_2_route_detail.odb``
     - 1 h 33 min
     - 1 h 42 min
   * - ``5_3_antennas.odb``
     - 1 h 34 min
     - 1 h 43 min
