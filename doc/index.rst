Rother-L2TRK
============

Rother-L2TRK is the L2 semi-codeless tracking engine of a dual-frequency
geodetic receiver, in IHP SG13G2 at 155 MHz. It tracks 24 channels (two
lanes a bank) in four identical banks and returns the carrier and code phase
of every channel at each 1 ms epoch.

.. toctree::
   :maxdepth: 2

   plan
   specification
   interface
   integration
   inventory
   design_review
   release
