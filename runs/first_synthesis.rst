Cell counts at first synthesis
==============================

The slice was synthesized by the flow (``make slice-synth``, Yosys with ABC at the slow corner) at both ends of the accepted range of ``DECODE_TEXELS``, on the RTL of commit e8ab311.

.. list-table::
   :header-rows: 1

   * - Level
     - ``DECODE_TEXELS``
     - Cells after synthesis
     - Cells after placement
   * - Slice
     - 8
     - 30,387
     - 35,372 (repair and scan included)
   * - Slice
     - 4
     - 27,762
     - not placed
   * - Spine (top without the slices)
     - 
     - 21,273
     - 25,832

The requirements plan about 24,000 cells a slice and 15,000 in the spine, about 111,000 placed in all. At 8 the block places about 167,000. The decompressor's rotator (about 5,500 cells at 8 and 4,700 at 4), the 256-flop free-segment bitmap with its four-pick allocator (about 7,000 cells before mapping) and the spine's four return stations and ``tu_rsp`` registers (2,096 flops, set by the plan's pipeline) take most of it. Nothing was padded or cut to move the count.

At 4 the slice comes nearer the planned 24,000, which is the rule for choosing the parameter, and its worst hit latency is 13, within the bound. But the bench's ``resets`` run fails at 4 (no request is taken in the first cycle in which ``tu_req_ready`` is high after a core reset), and that failure has not been diagnosed. The landing therefore keeps ``DECODE_TEXELS`` at 8, where every run passes, and lists the setting as open.

The eight-beat fill buffer of the plan was cut to two entries before this synthesis, which saved about 4,000 cells in the spine (see the Design review chapter).
