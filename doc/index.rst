..
   ---------------------------------------------------------------------------
   index.rst
   Zlin-L2VC documents
   ---------------------------------------------------------------------------

=======================
Zlin-L2VC documentation
=======================

Zlin-L2VC is a 32 KB, 4-way snarfing shared L2 victim cache chip in IHP
SG13G2. It sits on the shared snooping bus of up to four MCUs, captures the
lines that they cast out or write back, and answers later reads of those
lines by intervention.

The documents are listed below.

======================================================  ====================================================
Document                                                Content
======================================================  ====================================================
`Zlin-L2VC chip specification <specification.rst>`_     Units, tag pipeline, ordering rules, memories,
                                                        clocks, resets, timing budgets, floorplan, power
                                                        grid, clock trees, test, size and spare cells
`Zlin-L2VC interface specification <interface.rst>`_    Behaviour at the pins and registers
`Zlin-L2VC microarchitecture <microarchitecture.rst>`_  Modules, crossings and internal messages
`Zlin-L2VC integration notes <integration.rst>`_        Pad list, supplies, clocks, resets, board
                                                        connections and hand-off views
`Zlin-L2VC design review <design_review.rst>`_          Review findings, their fixes and covering runs
`Zlin-L2VC pad list <pad_list.rst>`_                    Pads with signal, cell, side, bond-pad centre and
                                                        supply (generated)
`Zlin-L2VC static IR drop report <ir_report.rst>`_      Power-virus workloads, grid, drop per rail, pad
                                                        currents, clock cells (generated)
`Zlin-L2VC release 1.0 <release_1.0.rst>`_              Release commit, runs, results and open items
`Zlin-L2VC release 1.1 <release_1.1.rst>`_              The counter ECO: commit, runs, results and open
                                                        items
`Zlin-L2VC release 1.2 <release_1.2.rst>`_              The spare clusters: commit, runs, results and
                                                        open items
`Zlin-L2VC release 1.3 <release_1.3.rst>`_              The metal-only polarity fix: commit, runs,
                                                        masks, results and open items
`Zlin-L2VC release 2.0 <release_2.0.rst>`_              The new layout for clock power: commit, runs,
                                                        results and open items
`Zlin-L2VC release 2.1 <release_2.1.rst>`_              Partner reset status and the halved clock
                                                        regions: commit, runs, results and open items
======================================================  ====================================================
