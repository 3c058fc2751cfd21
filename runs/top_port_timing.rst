Top port timing
===============

The first placement of the top, with the four slices from the placed slice's abstract, missed by 183 ps. Every failing path was a ``tu_rsp_data`` output, from its output register to the west edge, against the 355 ps output budget.

::

   worst slack -183.0 ps, total negative slack -4470.7 ps
     -183.0      7  tu_rsp_data[460]$_DFF_P_/QN     tu_rsp_data[460]
     -174.8      7  tu_rsp_data[443]$_DFF_P_/QN     tu_rsp_data[443]

The layout picture of that run showed the spine's cells gathered in one cluster in the middle of the west half, so the ``tu_rsp`` registers sat tens of microns from their pins and needed up to seven buffers to reach them. The flow of this landing fences the texture unit's port registers into the west port column for global placement, as the plan puts them, and lifts the fence for repair and legalization. An intermediate revision of the flow, whose changes were not recorded one by one, missed by 10.1 ps, and the run of this landing meets the period after placement (+2.8 ps in ``func`` and ``mbist``). No hold, clock tree or wire parasitics are in these figures.
