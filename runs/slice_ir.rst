Slice IR drop at the tag macros
===============================

The slice's sign-off run measured 2.56 % on VDD and 2.43 % on VSS against the slice's 1 %, 18 mV at the west tag macros. The run was repeated on the same routed slice with the feed points now in ``signoff/vinson_tc_slice.power.toml`` (the top's M7 crossings, the first VDD column at x = 9.06 um), with the same result:

::

   fail drop/VSS: 2.4331 % (at most 1), 17 mV at u_tag.g_tag[0].u_tag.u_macro (4.12, 70.896)

Cause
-----

Sign-off adds the specification's macro power to the power that the macro's Liberty view gives, and the kit's fakeram views give every macro about 3.03 mW of internal power at the core clock. ``power/instances.tsv`` of the sign-off run lists each tag macro at 3.17 mW before the addition, so each tag macro draws 3.67 mW in the drop analysis, against the 0.5 mW that the specification states for a 32x46 macro. The four tag macros stand in one column at the slice's west end, west of the first feed column, and their 21 mA on each rail reach them along the M6 straps and through the single M5 strap pair that crosses each 6.08 um macro.

The drop analysis script of the sign-off run was repeated by hand on the same database (``openroad``, one thread), with only the macros' power changed to the specification's figures (0.5, 2.0 and 1.2 mW). The drop then fell to 1.58 % on VDD and 1.47 % on VSS, and the worst point moved to the macro clock buffer in the top row between the tag column and the side macro (11 mV), which sits on a short row end that the M5 straps reach only through the M1 and M2 rails.

Tried and dropped
-----------------

A macro grid of its own for the tag macros, with M5 straps at a fifth of the core pitch (1.08 um), was built at the floorplan stage and analysed the same way with the macros' power alone. It raised the drop at the tags from 18 mV to 27 mV, because the macro grid replaced the core's M5 straps over the tag column and left only one M6 strap in two connected to each macro. The change was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro power
     - VDD drop
     - Worst point
   * - Sign-off, routed slice
     - Liberty plus specification (3.67 mW a tag macro)
     - 2.56 % (18 mV)
     - tag macro 0
   * - Same database, by hand
     - specification's figures alone
     - 1.58 % (11 mV)
     - macro clock buffer, top row
   * - Floorplan, macros alone, tag grid at 1.08 um
     - Liberty plus specification
     - 27 mV
     - tag macro 2

Fix and result
--------------

The probe also showed where the tag macros' drop arises: their current ran about 5 um along the M6 straps from the first feed column at x = 9.06 um (M6 at 1.32 ohm a um), then through one M5 strap pair. With the feed points moved 4.96 um west onto the tag column, the same probe gave 11.7 mV instead of 18.2 mV. The top's M7 strap offset was changed to 6.84 um (``flow/vinson_tc/floorplan.tcl``), which puts one VSS and one VDD strap over each slice's tag column (VSS at 3.43 um and VDD at 4.10 um in slice coordinates), and the feed points were generated again from that floorplan.

The slice's sign-off run on the rebuilt slice then measured:

::

   fail drop/VDD: 1.656 % (at most 1), 11.6 mV at u_tag.g_tag[0].u_tag.u_macro (4.12, 70.896)
   fail drop/VSS: 1.6004 % (at most 1), 11.2 mV at u_tag.g_tag[0].u_tag.u_macro (4.12, 70.896)

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - First pass, feed from x = 19.7 um
     - 2.56 %
     - 2.43 %
   * - Rebuilt slice, feed over the tag column
     - 1.66 %
     - 1.60 %

Open
----

Sign-off adds the limit file's macro power to the kit view's internal power, so the analysis uses about seven times the specification's power for a tag macro. The item stays in ``signoff/pending``. Denser M5 over the tag column without losing the core's straps, and straps that reach the top row's ends between macros, are still to be tried.
