Release 1.2 metal-only change
=============================

Release 1.2 was a metal-only change of release 1.1's routed top: the load queue frees its slot at the last
beat of a load. Later releases hold that change in the RTL and are laid out anew, so the build and CI no
longer read these files. They are kept as they ran, and they run from a checkout of tag ``release-1.2``
(commit ``16f47a4``), where ``make signoff`` applies them; at later commits they are not expected to work.

===========================  ==========================================================================
file                         role at release 1.2
===========================  ==========================================================================
``release-1.2.patch``        the RTL and bench change, applied to a copy of release 1.1's sources
``spares.tsv``               the spare cells that the change used, with their new functions
``eco.tcl``                  the layout script on release 1.1's routed top (was ``flow/eco.tcl``)
``eco.mk``                   its make rules (was ``mk/eco.mk``); the tools' rules are in ``tools/eco/``
``pdec_eco.toml``            the change's sign-off configuration (was ``signoff/pdec_eco.toml``)
``eco_tree.py``              writes the patched copy and its design file (was ``scripts/eco_tree.py``)
``netlist_change.py``        lists the change as gates (was ``scripts/netlist_change.py``)
===========================  ==========================================================================
