Crossing entries
================

The crossing check of sign-off was run on the placed layout of the later
MAX_STARTS 2 run (``signoff run ... --only crossings``). The first set of
entries failed 7 of 14 items::

  fail unlisted/func: 15 crossings with no [[crossing]] entry: u_control.u_link.dl_up (lclk)
    to u_dl_up_sync.first_stage (fclk), u_receive.u_deframer.u_lcrc.stage2_part[1][9] (lclk)
    to scan_out[0] (tclk) ...
  fail synchroniser/*_gray[*: u_receive.u_queue.publish_gray[27] reaches scan_out[10], which is no flip-flop
  fail synchroniser/*own_reset*: matches no crossing that an earlier entry has not taken

Three causes showed. The last flop of each chain drives its scan_out port,
which the functional and capture modes time against tclk, so every chain end
became a crossing, and the Gray pointer and queue word entries took the ones
that happened to end a chain. The entries also named nets of the RTL
(``dl_up``, ``*own_reset*``) where the check wants the registers of the
netlist (``u_control.u_link.dl_up``, the second stages of the reset
synchronizers). And scan_en, which the constraints time against tclk as a
synchronous input, formed no crossing at all, so its entry matched nothing.

The scan outputs now have the first entry, of scheme other, for the
functional and capture modes, with the reason that the port is observed only
in shift. The register names come from the netlist, and the scan_en entry is
gone. The next run passed 14 of 14 items.

==================  ==========  ==========
figure              before      after
==================  ==========  ==========
items passed        7 of 14     14 of 14
unlisted crossings  15 a mode   0
==================  ==========  ==========

The check is structural: Gray coding, pulse widths and the stability of the
queue words are left to the testbench.
