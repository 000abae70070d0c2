Flat timing and skew across the hierarchy
=========================================

The project's flat checks (``make flat``) link the top's and the four banks'
routed netlists, read each level's extracted parasitics (banks by
``-path u_bankN``) and time the whole engine in one session a mode and
corner, with the 5% derates. They ran on commit 1043113, after the top's grid
change of run 006.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - ``func`` slow
     - +0.116
     - +0.204
   * - ``func`` fast
     - +1.981
     - +0.063
   * - ``shift`` slow
     - +17.696
     - +0.204
   * - ``shift`` fast
     - +22.035
     - +0.063

Flat timing passes. The worst top-to-bank path is the release of the
synchronized core reset into a bank's clock gate, +0.264 ns.

The flat skew check takes the early and late arrival at all 25,411 core clock
pins and holds each within 0.25 ns of one target, and the whole spread within
0.6 ns. It passes at the fast corner (0.241 ns, offsets within 0.121 ns) and
fails at the slow one:

.. code-block:: text

   slow: target 2.223 ns, spread 0.327 ns, skew 0.518 ns
   late:  u_meas/u_fifo flops (u_collar.bist_sel, rdata[16..22])   +0.255 ns
   early: u_bank2/u_wring/u_ring SRAM A_CLK and A_BIST_CLK          -0.263 ns

On the build before run 006 the slow corner passed with +0.210 and -0.247 ns,
so the tree built after the grid change moved these sinks over the window.
The item stands in ``signoff/pending`` as ``flat_skew``. Each check was seen
to fail on a bad input (a 5.2 ns clock, and a 1.5 derate on one bank's clock
buffers).
