Floorplan
=========

The tile grid of the LFE5U-85F runs from column 0 on the left to 126 on the
right and from row 0 at the top to 95 at the bottom. Multipliers
sit in tile rows 10, 34 and 58 and block RAM in rows 22, 46, 70 and 82, each
row across the whole width, so every column band of the die has the same mix
of fabric, multipliers and EBR. These rows are those of the ``MIB_DSP`` and
``MIB_EBR`` tiles in the device's tile grid of the Trellis database. The LVDS ports enter on the left (ports 0 and
1) and the right (ports 2 and 3), the SDRAM and RGMII pins along the top, and
the host pins at the bottom (see the pin and bank plan).

Each half of the datapath (its two port readers, its chain correction, FFT
and comb unit) stays on the side of its ports, because its samples and its
multipliers are its own. The aligners, the scheduler, the estimator, the window allocator
and the timeline take the centre, where both halves deliver windows. The
report MAC and MDIO sit under the top banks. The SDRAM history store belongs
to the centre, because the scheduler's write and read handshakes pass
through its track side, and the centre reaches up to the top banks for its
SDRAM side. ctrl,
the reset synchronizers and the crossing cells are left free, because they
talk to every unit and carry no fast path of their own.

Regions
-------

``constraints/floorplan.csv`` holds the regions, one per row, each with the
kind of cell it takes (fabric, or multipliers) and the pattern of cell names.
``scripts/floorplan.py`` runs before placement (``nextpnr-ecp5
--pre-place``), creates the regions and constrains every matching cell to
the first region whose kind and pattern it matches. A region that matches no
cell stops the run, so a renamed unit cannot leave its region unnoticed.
``scripts/floorplan_check.py`` runs before routing and counts the cells
inside and outside each region, listing the first ones outside. Both scripts
are exercised by ``tests/unit/floorplan/run.sh`` on small probes.

Synthesis shares some logic between units (the two chain corrections
compute a few timeline compares once), and the packer keeps a LUT in the same
slice as the flip-flop it feeds. Such a pair can take its cells from two
regions, and if those regions have no tile in common it has no legal site.
Every fabric region therefore contains columns 56 to 70 of rows 0 to 36.
``floorplan.py`` joins the cells of each packed group (a flip-flop with the
LUT on its data input, a carry cell with the one before it, a LUT RAM with
its write port), holds a group that spans regions to their common area, and
holds a free cell packed with held ones in their region. A group whose
regions have no common area stops the run. Each per-port copy of the
timeline counters goes with its port, not with the timeline.

=================  ===========  ===========  =================================================
Region             Columns      Rows         Cells
=================  ===========  ===========  =================================================
left               0 to 70      0 to 95      fabric of ``halves[0]``, ``ports[0..1]``,
                                             ``timeline.copies[0..1]``
right              56 to 126    0 to 95      fabric of ``halves[1]``, ``ports[2..3]``,
                                             ``timeline.copies[2..3]``
top                30 to 100    0 to 36      fabric of ``report_mac``, ``mdio_master``
centre             34 to 92     0 to 95      fabric of ``aligners[0..1]``, ``scheduler``,
                                             ``estimator``, ``window_alloc``, ``timeline``,
                                             ``history_store``, ``read_data_slice``
left_multipliers   0 to 48      0 to 95      multipliers of ``halves[0]`` (dsp)
track_multipliers  49 to 77     0 to 95      multipliers of the aligners and the estimator
right_multipliers  78 to 126    0 to 95      multipliers of ``halves[1]`` (dsp)
=================  ===========  ===========  =================================================

The multipliers of one DSP block (four sites, nine columns wide, starting at
columns 4, 13, 22 and so on) share its clock lines. When a dsp and a track
multiplier share a block, nextpnr moves one of them to another clock line
and configures it correctly, but its timing analysis still takes the
register's clock from CLK0, so the track multiplier appears as a crossing
between dsp and track and its own track paths go untimed (sixth run). The
multiplier bands follow block boundaries and take one clock each, so no
block carries two clocks.

Block RAMs are not held. The annealer that refines the static placement
searches without end for a site inside a cell's region near its old one,
and a block that the static placer leaves outside its region stops the run
there (seen on three of four seeds). The fabric cells that a block RAM
serves keep it near them.

Capacity
--------

The counts of the synthesized design (commit 17c0bda) against the sites of
each region, from the device database as nextpnr reports it:

=======  =========  ===========  =========  =========  ===========  =========
Region   LUT4 and   LUT sites    EBR used   EBR sites  Multipliers  Sites
         CCU2C                                         used
=======  =========  ===========  =========  =========  ===========  =========
left     8,234      46,920       34         116        42           90
right    8,131      46,920       34         112        42           84
top      1,662      18,176       3          31         0            62
centre   9,714      40,120       58         100        22           78
=======  =========  ===========  =========  =========  ===========  =========

A CCU2C counts once here but takes two LUT sites. The regions overlap, so
their sites add up to more than the device holds. The centre shares its EBR
columns with the halves, which need 68 EBR together, and the whole design
uses 132 of the 208.
