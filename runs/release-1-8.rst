Release 1.8: register port after a one-edge reset
=================================================

Reason
------

The interface requires a register-port reset of at least one ``cfg_clk``
period, and the first access after the reset, including one raised in the
first ``cfg_clk`` cycle after it, to be performed exactly once. Release 1.7
breaks this for a reset that a single ``cfg_clk`` edge E0 samples, with
``reg_req`` raised in the same instant as ``cfg_rst_n`` rises, between E0
and E1, and held for a few cycles after ``reg_ack``:

#. E1: the cfg side takes the request, because its guard reads the second
   stage of the reset synchronizer, which shows the reset only from E1 on.
#. E2: the acknowledge that the core side's copy of the reset forces high
   has passed its synchronizer and is read as the completion. ``reg_ack``
   rises, ``reg_rdata`` loads stale data, and the request level drops.
#. E3: the cfg-side reset clears ``reg_ack`` while ``reg_req`` is high.

With the release late in the cycle the core side is still in reset when the
request arrives and never performs it, so the write is acknowledged and lost
(a write of 7 to ``SMT_WAIT_BOUND`` read back as 5). With the release early
the core side performs it, and the request, still high once ``reg_ack`` has
fallen, is taken and performed again (``PARITY_INJECT`` armed twice, and a
second op written into the chosen macro delivered with ``parity_error``
set, slot 4, entry 172). A W1C write of ``PARITY_STATUS`` performed twice
could clear a mismatch that nobody has read. The port behaves when two or
more edges sample the reset, or when the request is raised one edge later.

The release mends ``uoq_reg_port`` so that the cfg side takes no request
that a reset it has already sampled will cut and reads no forced
acknowledge as a completion, keeps every synchronizer as it is, restates
the length of an access, tests this input in the design's bench and the
register port's unit bench (each seen to fail on release 1.7's port),
builds the standard outline, the compact derivative and the 900 MHz grade
again from the mended RTL, and signs each off.
