ECO run eco-1
=============

Run ``eco-1`` tried the ECO script of commit ee9439a (``flow/eco.tcl`` with
timing repair on the new nets and the new registers in the scan chains) on
the routed base database of run ``signoff-3``, with ``ECO_THREADS=6`` in a
scratch folder. It was followed by a trial of the sizing repair of commit
534523a (``flow/eco_repair.tcl``) on eco-1's database. Sign-off was not run
on either database, so the figures below are the flow's own. The logs of
both trials were lost with the machine that ran them; the figures are those
read from the logs while the runs went on.

What the script did
-------------------

- 58 gates copied from the ECO netlist, the three ``write_bank`` registers
  among them, made as scan twins and stitched into the chains: 6,207
  registers in the eight chains, ``write_bank[2]`` and ``write_bank[1]`` in
  front of a ``write_data`` register of the same leaf.
- ``cells_added 148``, ``cells_moved 32``, ``nets_rerouted 364``,
  ``cells_removed 6``, 602 diodes, no net over the antenna ratio after the
  rounds, 80 minutes.

Timing after routing
--------------------

The flow's final report on the routed ECO database read -0.298 ns of setup
at ss_100C_1v60, against +0.15 ns estimated from the placement before
routing. The worst path is the loop from ``u_stall.stall_q`` through the
replay multiplexer of a bank (a base ``inv_1`` that now also drives the
compare's tap) and the copied ``mux4``, ``or4`` and ``a2111oi`` gates back to
``u_stall.stall_q/D``. The antenna rounds had put diodes on the long new
loads, and slews on those nets reached 1.29 ns. Hold read +0.044 ns.

Sizing repair trial
-------------------

``flow/eco_repair.tcl`` extracts the routed ECO at ss and ff, gives the
driver of any pin over 0.9 ns the strongest size of its cell and repairs
setup by sizing alone (no buffer, no gate cloning, no cell removed), so
that no cell is added. On eco-1's database its own timing on the extracted
parasitics went from -0.274 ns to +0.100 ns at ss, with 22 cells resized
and 11 drivers strengthened, and 64 nets were to be routed again. The
machine stopped during that routing, so the routed and extracted figures of
the trial are not known; the closing run of both revisions takes the script
through routing and sign-off.

Decision
--------

The sizing step went into the ECO's make chain (``eco/eco.mk``: ECO, its
extraction, the sizing repair, the final report and GDS), since buffers
would pass the limit of 150 added cells, which eco-1 had reached to within
two.
