Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who worked concrete cases
through it. A second review of the plan added cases R2-1 to R2-5. Every finding below changed the plan, and each
has a bench run (``+test=NAME`` of the top-level testbench) or a script of the project that covers it.

========= ======================================================== ========= ============================================================ =====================================================
finding   failing case                                             severity  fix                                                          covered by
========= ======================================================== ========= ============================================================ =====================================================
DR-1      Slicer behind the canceller: neighbor decisions arrive   serious   The slicer works on the equalizer output and feeds the TED,  ``test=xtalk`` (detected words against the model
          four symbols late and cancel almost nothing, and                   the loops and the neighbors. The canceller works on a        with the canceller off and on, error rates printed);
          waiting for them would make the timing loop 17 cycles             delayed copy of the equalized sample. Loop 11 cycles.        ``tests/unit/front/loop_latency.py``
          and circular between lanes.
DR-2      Lanes skip in different cycles, so a fixed cycle delay   serious   The link carries the level and its strobe, and the           ``test=freq_offsets`` (adjacent lanes at different
          on the links makes the neighbor index jump by one for              canceller buffers neighbor levels by strobe.                 offsets, bit exact)
          half of all symbols.
DR-3      Skip then stuff at the phase wrap loses a bit, and the   serious   One extra integer bit in the phase accumulator and one       ``test=phase_wrap`` (zero offset at the wrap, 0.1%
          lane slips against the others for the rest of the                  spare sample in the interpolator. A second stuff before a    and 0.5%)
          sector.                                                            skip is clamped and sets ``PHASE_CLAMP``.
DR-4      With valid, data and ready registered between the       serious   Lane words are requested and returned at a fixed latency     ``test=backpressure`` (random ``fmt_ready``, every
          levels, lane and merge count a transfer in different               with no ready between the levels. ``fmt_ready`` loads the    word once and in order)
          cycles, so words are lost and repeated.                           port registers, with a second word register.
DR-5      A hidden sync mark makes the merge wait forever, and all serious   The top waits 15,360 bits from the first mark. A lane with   ``test=missing_mark``
          four tracks overflow.                                              no mark by then is flagged, counted and left out of that
                                                                             sector.
DR-6      Reads paced at the write rate leave a backlog after a    serious   Reads follow the merge's requests at up to a word a cycle,   ``test=offset_15k`` (1,072 cycles, tolerated in every
          formatter stall, and about 950 cycles of stall overflow            and the plan states the longest stall tolerated at a         case) and ``test=stall_over`` (1,226 cycles, which
                                                                                                                                          overflows in every case: error flagged and counted)
          the earliest lane at a 15 Kbit offset.                             15,360-bit offset.
DR-7      ``presetn`` clears ``clk`` flops asynchronously, which   serious   A reset reaches the other domain only through a              ``test=reset_core``, ``test=reset_apb`` (each reset
          can cut a register bus transfer or leave a stale                   synchronizer and acts there as a synchronous clear once any  alone with an access in flight)
          acknowledge toggle.                                                transfer under way has finished.
DR-8      An access whose setup phase falls in the APB reset       serious   ``apb_ready`` waits for this access's acknowledge or its     ``test=reset_core``, ``test=reset_apb`` (an access
          completes without effect and without an error.                    decided error.                                               in the first cycle after each reset)
DR-9      The SRAMs (416.64 um) do not fit the planned 408 um      serious   East zone of 550 um, SRAMs in its north and south corners    ``checks/floorplan_check.py`` in CI; placed density
          east zone.                                                         facing inward, outputs registered beside them.               and congestion in the run records
DR-10     Top rails only in the columns leave the north strip's    minor     Rails and TopMetal1 straps wherever top cells stand; tie     The top's placement with the unconnected-supply check
          cells and the tie cells without supply.                            cells in the columns.                                        of CI; the grid check of sign-off
DR-11     Metal1 and Metal5 are both horizontal, so lane Metal5    minor     Rails join the vertical TopMetal1 straps at every crossing;  The lane's grid and IR-drop checks of sign-off
          straps cross no rail.                                              Metal5 straps serve the SRAM supply pins.
R2-1      A new sector's mark moves the read side while 469 words serious   Mark positions are queued; a sector is read to its end       ``test=sector_queue``
          of the old sector are unread, losing or repeating bits.            before the next positions are loaded. Sector data is whole
                                                                             words.
R2-2      Lanes that skip a different number of times during       serious   The canceller recentres its read position when the fill      ``test=sector_queue`` (different acquisition,
          acquisition leave the canceller buffers off their                  leaves the window, and counts it in ``XT_SLIPS``.            ``XT_SLIPS`` read back)
          window for good.
R2-3      Two word registers at the formatter port cannot hold     serious   A 16-word FIFO before the port, and a request only when an   ``test=backpressure``, ``test=offset_15k``
          the seven words in flight when ``fmt_ready`` falls                 entry is reserved for its answer.
          again.
R2-4      The merge can request a word whose last bits are not yet serious   Word ``k`` is requested only after ``32 k + 64`` bits        ``test=workload`` (marks at every bit offset within
          written, when a mark does not end on a word boundary.              after the lane's mark, and the lane reads both buffer words  a word across lanes)
                                                                             behind it.
R2-5      A reset of one domain changes a bridge toggle, which can serious   Each toggle crosses two more flops than the reset            ``test=reset_core``, ``test=reset_apb``
          arrive before the reset indication and look like a                 indication from its domain and is ignored while that
          request or an acknowledge.                                         indication is active.
========= ======================================================== ========= ============================================================ =====================================================
