==================================
Run 18: the global-route database
==================================

Run 17's build and run 18's build (release 1.2) were made by the same
scripts from the same inputs with 8 threads. Every database after the
clock tree stage is equal byte for byte between them except the
global-route database ``5_1_grt.odb``, as "Run 18: release 1.2" notes
under "Sameness with run 17's build". Both
files are 21,809,247 bytes long, and ``cmp -l`` finds 290 bytes that differ
in three places.

Both databases were written out as text with ``scripts/odb_dump.py``:
instances with master, location, orientation, status and pin access index,
instance pins with net and preferred access point, ports with their pins,
nets with their pins, flags, non-default rule, wires, route guides and
tracks, special wires, non-default rules, blockages, obstructions,
regions, groups, marker categories and the properties of the block, the
instances and the nets. Each dump has 421,392 lines, and 10 of them
differ. They belong to the five antenna diodes (``ANTENNA_1`` to
``ANTENNA_5``, ``sg13g2_antennanp``) that the antenna repair after global
routing inserts, three in orientation R0 and two in MX.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - Field
     - Objects
     - Run 17's build
     - Run 18's build (release 1.2)
   * - Pin access index of the instance
     - 5 instances
     - 1 for R0, 0 for MX
     - 0 for R0, 1 for MX
   * - Preferred access point of pin ``A``
     - 5 instance pins
     - access point 5534 for R0, 5526 for MX
     - 5526 for R0, 5534 for MX
   * - Access points of ``sg13g2_antennanp`` pin ``A``
     - 16 records, 8 for each pattern
     - MX pattern first
     - R0 pattern first

The diode's pin has two access patterns, one for each orientation, and the
two builds number them the other way round. The access points themselves
are equal (Metal1 at 480, 840 in R0 and at 480, 1260 in MX, database
units from the cell origin), so every diode is reached at the same place
in both builds. Of the 290 bytes, 5 are the instances' pin access indexes, 5 are
the pins' access point references and 280 lie in the diode's access point
records, which are the same 16 records in both files with the two
patterns' groups swapped. The route guides (192,523 per build), the
non-default rules (137), the blockages (4), the properties (14) and the
global-route marker category are equal, and so is the guide file
``route.guide``.

The numbering most likely follows the order in which the pin access of
the two orientations finished on 8 threads. This was not confirmed by a
rerun.

Reach into the layout
=====================

The difference ends at global routing. Detailed routing computes the pin
access again, and its database ``5_2_route.odb`` is equal byte for byte
between the builds, with the numbering of run 18's build in both. So are
the later databases (``5_3_fillcell.odb``, ``5_route.odb``,
``6_1_fill.odb``, ``6_final.odb``), the DEF and the netlist, and the dumps
of ``5_2_route.odb`` and ``6_final.odb`` are equal as well. The final GDS
files differ only in their date records and are equal once
``scripts/gds_dates.py`` has cleared them. The final SPEF files differ
only in the ``*DATE`` line. The ECO stage's results compare the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Run 17's build against run 18's build (release 1.2)
   * - databases up to ``4_cts.odb``, ``route.guide``
     - equal
   * - ``5_1_grt.odb``
     - 290 bytes differ, pin access numbering of five diodes
   * - ``5_2_route.odb`` to ``6_final.odb``, DEF, netlist
     - equal
   * - ``6_final.gds``
     - equal with dates cleared
   * - ``6_final.spef``
     - equal but for ``*DATE``

The access point table of a master pin cannot be listed through the odb
Python or Tcl interface (``dbMPin::getPinAccess`` returns an unwrapped
vector), so its entry in the first table comes from the bytes alone.

Commands
========

With ``R`` the results folder ``flow/results/ihp-sg13g2/tdi/base`` of
each build:

.. code-block:: text

   cmp -l <run 17>/$R/5_1_grt.odb <run 18>/$R/5_1_grt.odb
   ODB=<build>/$R/5_1_grt.odb OUT=grt_<run>.txt \
     openroad -python -no_init -no_splash -exit -threads 1 scripts/odb_dump.py
   diff grt_17.txt grt_18.txt
   cmp <run 17>/$R/<file> <run 18>/$R/<file>        (every result file)
   python3 scripts/gds_dates.py <build>/$R/6_final.gds <run>.gds
