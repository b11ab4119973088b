synth-02: cell count and descriptor count
=========================================

The first synthesis of the whole chip at 32 descriptors gave 25,532 instances, of which 25,446
standard cells beside the 77 pads and 9 SRAMs. Each descriptor entry holds 22 bits (event number,
length, truncated and incomplete flags), because events are stored back to back and the start of
each follows from the lengths. An entry costs about 100 cells, so even the largest count of the
accepted range stays below the estimate of 31,000, and ``DESC_ENTRIES`` is 48. The same synthesis
at 48 entries gave 26,343 instances, 26,257 of them standard cells (``build/flow/synth/cells.rpt``,
commit bf302a2).

The units were also synthesized one at a time at the slow corner and 9.98 ns, with the layout
estimate and without scan. The link-side figures come from a quick run of the open synthesis
tool with the same library, the others from the team's synthesis.

==================  =====  =========  ============  ====================================
unit                count  cells      plan          note
==================  =====  =========  ============  ====================================
``link_rx``         8      785 each   4,800 (8)     one shared slot queue in trig_ctl
``trig_ctl``        1      832        (with reset)
``stage_ctl``       4      163 each   1,400 (4)
``event_seq``       1      1,082      900           header words pass two free-running stages
``cm_avg``          1      1,335      800           16 gated 10-bit values summed in parallel
``zs_pipe``         1      1,184      3,500
``packer``          1      4,724      5,000
``evbuf``           1      6,108      6,500         at 48 descriptors (4,453 at 32)
``framer``          1      790        2,000
``spi_slave``       1      277        3,500 (both)
``regfile``         1      2,294
``reset_seq``       1      61
==================  =====  =========  ============  ====================================

The units add up to about 25,600 cells against the flat 26,257, the rest being the buffers that
the whole chip needs between units. The chip is thus about 15% below the 31,000 that the plan
estimated. Nothing was added to reach the estimate and no function was cut.
