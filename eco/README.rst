==========================================
Metal-only change of release 1.5
==========================================

Release 1.5's layout was a metal-only change of release 1.4's. The flow
rebuilt release 1.4's layout of each level from release 1.4's RTL, and the
change wired spare cells on that routed database. Every later release is a
new layout from the current RTL, so the build, CI, sign-off and hand-off no
longer run the change. Its files are kept unused, and they last ran at
commit d48c3f6 (release 1.5.1), where ``make flow`` built the change and
``make change-paths change-wires handoff-masks mask-list-fault`` checked it.

The files of the change are listed in the following table.

=====================================  ======================================
File                                   Content
=====================================  ======================================
``eco/change.tcl``                     spare wiring and incremental route
``eco/lrx_channel.tcl``                new gates of the partition
``eco/eldana_lrx.tcl``                 new gates of the top
``eco/find_nets.py``                   nets found by function in the base
``eco/netlist_functions.py``           netlist evaluation for the search
``rtl/release_1_4/``                   release 1.4's files of the base
``scripts/change_paths.tcl``           slack through each net of the change
``scripts/change_wires.tcl``           routed length of the change's nets
``scripts/handoff/mask_list.py``       layers that differ from the base
``tests/cases/masks/move_cell.py``     moved cell that the mask list fails
``tests/test_find_nets.py``            net search and wrong queries
``tests/cases/eco/``                   netlist case of the net search
=====================================  ======================================
