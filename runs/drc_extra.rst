Extra DRC rules on the merged layout
====================================

The whole sign-off runs leave out the kit's extra DRC rules (``[decks] extra_rules = false``),
because they take over an hour on this die, and a release of over 10,000 cells leaves them
out too. An earlier attempt inside the whole run of ``route_final`` was stopped after 65
minutes. Run ``drc_extra`` is ``make drc-extra``: the committed configuration with that key
turned on, written to ``build/drc_extra`` by the recipe, and only the ``drc`` check, in its own
output folder. It ran on ``build/flow/final.gds`` of the layout built at commit 148b70f, whose
``final.def`` (sha256 5c1c1711...) is byte for byte the one that the clean checkout of the
release rebuilt. The rules ran in nine KLayout jobs, up to four at a time, one thread each.

.. list-table::
   :header-rows: 1

   * - job
     - rules
     - time
     - markers
   * - main tables, front end, wells
     - the deck's main rules
     - 400 to 812 s
     - 0
   * - extra rules, part 0 (front end: NWell to gate poly and the implants)
     - 194
     - 7,547 s
     - 0
   * - extra rules, parts 1 to 5 (latch-up, TopMetal slits and the rest)
     - 98
     - 724 to 2,763 s
     - 0

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7978 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The whole check took 2 hours 13 minutes, most of it in the front-end part of the extra rules,
which runs on one core. No marker was found, so nothing needed a fix, and the pending row for
these rules is removed. The density rules were not run, in this run or in the sign-off runs,
since ``[decks] density`` is not set and the block has no metal fill of its own. They are left
to the chip, after its fill.

Release 1.1
-----------

Run ``drc_extra_1_1`` repeated ``make drc-extra`` on the layout of release 1.1, whose
``final.def`` (sha256 59cc26d9...) is the one that the release run ``release_1_1`` rebuilt.
The 862 rules found no marker. It took 8,563 s, of which the front-end part of the extra
rules took 8,021 s on one core, beside other runs.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8563 s
           deck: ran 862 KLayout rules
           note: density was not checked

Release 1.2
-----------

Run ``drc_extra_1_2`` repeated ``make drc-extra THREADS=8`` on the layout of release 1.2. The
flow, rebuilt from the committed files of commit 6d8e273 on a machine with an empty build
folder, gave ``final.def`` sha256 e8f41a15..., the layout that the release run
``release_1_2`` rebuilt, and ``final.gds`` sha256 ce46adf6.... The 862 rules found no marker.
It took 8,200 s, of which the front-end part of the extra rules took 7,815 s on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8200 s
           gds/wires: 0 shapes of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.3.1
-------------

Run ``drc_extra_1_3_1`` is ``make eco-drc-extra THREADS=8``, the same check on the ECO'd layout.
The recipe copies ``final.def`` and ``final.gds`` of ``build/eco/flow`` beside its configuration,
with their checksums, so the ECO could be laid out again while the rules ran. It ran on the
layout of commit c6af1f0, ``final.def`` sha256 17c3937d... and ``final.gds`` sha256 4d4a6670....
The release run ``release_1_3_1`` rebuilt that ``final.def`` byte for byte. Its ``final.gds``
(2de98607...) differs only in the time stamps of the library and structure records, which the
GDS merge writes: all 8,850,991 records but those are equal. The 862 rules found no marker.
It took 7,668 s beside other runs, of which the front-end part of the extra rules took 7,216 s
on one core. Release 1.3's ECO'd layout (final.def 36c20b1a) was not put through these rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7668 s
           gds/wires: 0 shapes of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

Release 1.4
-----------

Run ``drc_extra_1_4`` is ``make drc-extra THREADS=8`` on the layout of release 1.4, in a
working checkout at commit 1170bf1. Its build folder held the synthesis and layout folders of
the release run ``release_1_4`` (copied once that run had written ``final.gds``), and the
target's stages found every input digest equal and ran nothing again, so the rules ran on the
release run's own files: ``final.def`` sha256 59efe18c... and ``final.gds`` sha256 13a26d2c...,
as the sign-off report names them. The 862 rules found no marker. It took 2,920 s beside the
end of the release run, of which the front-end part of the extra rules took 2,786 s on one
core; the other eight jobs took 168 to 1,046 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2920 s
           gds/wires: 0 shapes of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
           deck: ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

The density rules apply to a layout after its metal fill. The block carries no fill of its own,
since the chip adds fill over it, so they are left to the chip's check after fill.

Release 1.4.1
-------------

Run ``drc_extra_1_4_1`` is ``make eco-drc-extra THREADS=8`` in the working checkout of commit
1ac112c, on the ECO'd layout as the stage had just made it: ``final.def`` sha256 47632508...,
which every later run rebuilt byte for byte, the record and release runs among them, and
``final.gds`` sha256 4c41d125... (the merge writes a new time stamp into each GDS, so the release
run's GDS differs from it in the stamp only). The target copies both files beside its
configuration, so the ECO could be made again while the rules ran. The 862 rules found no marker
in 3,236 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3236 s
           gds/wires: 0 shapes of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
           deck: ran 862 KLayout rules
           note: density was not checked
