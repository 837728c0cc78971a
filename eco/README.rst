ECO 1
=====

ECO 1 put a buffer beside each input of the routed release 1.0 top whose
net loaded the driver with more than 20 fF at the slow corner, and made
release 1.1 (run record *ECO 1 on the routed top (eco1-1)*). Main no longer
builds the 1.0 netlist, so these files are kept here as they stood at commit
93efee3, outside the build and CI. They run at that commit, where
``eco1.tcl`` and ``eco.mk`` stand in ``eco/``, ``check_eco.tcl`` in
``scripts/`` and the two sign-off configurations in ``signoff/``::

   git checkout 93efee3
   make eco eco-signoff eco-check eco-check-fails

No later release needs an ECO or a change in metal only: each is laid out
from its netlist by the flow.
