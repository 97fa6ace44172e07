Logic checks at the RTL freeze
==============================

Run ``freeze-logic``: the logic and function checks of the sign-off command
on the placed database of commit 2dc76ec (the RTL of commit 037d436), each
with ``--only`` and its own output folder, before any stage past placement
had finished. The placed database stands in for the final one because the
netlist does not change after placement except for clock and repair cells,
and the checks are run again on the final database in the full pass.

============  ==========  ============================================
check         result      figure or note
============  ==========  ============================================
size          pass        39,702 logic cells, 44,203 in all
coverage      pass        3 of 3 items, 64 s
crossings     fail, then  2,132 crossings unlisted; 9 of 9 items pass
              pass        once the schemes were listed
structure     fail, then  nine unread AHB inputs and eighteen reserved
              pass        record bits; pass once listed with reasons
equiv         pass        6 of 6 items, scan_en held at 0
rtl           pass        6 of 6 items, 427 s
gatesim       pass        24 of 24 items, 226 s
============  ==========  ============================================

The crossings found were exactly the planned ones: the Gray pointers of the
five event FIFOs, the armed levels, the register handshake toggles, the
three resets, and the data that the pointers and toggles qualify. The unread
inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``)
and the constant outputs (``m_axis_tdata[63:46]``) are what the interface
specifies. None of the checks called for an RTL change, so the RTL was
frozen at commit 037d436.

Not run here: lock, design, bench and mutants (run by CI on every landing),
and every layout and timing check, which needs the final database.
