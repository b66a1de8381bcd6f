Partition interface
===================

Each ``rglru_part`` holds ``LANES`` state lanes (2), one state macro per lane, the decay
store and three BIST collars. All its signal pins are on the north edge. Every input other
than ``scan_en`` and ``test_mode`` is registered at the pin, and every output comes from a
register, so each path between the top and a partition is one wire between two registers.

Ports
-----

============  ====  ===========  ===============================================================
Port          Dir   Width        Use
============  ====  ===========  ===============================================================
clk           in    1            core clock
rst_n         in    1            synchronous reset, active low, registered in the top
op_valid      in    1            beat present
op_seq        in    2            sequence
op_chan       in    8            channel 4g + k
op_first      in    1            load the word from the state memory (or clear, with op_clear)
op_last       in    1            write the word back after this beat
op_clear      in    1            with op_first, h = i x
op_x          in    16*LANES     lane l in bits 16l+15:16l
op_gr         in    16*LANES
op_gi         in    16*LANES
cfg_valid     in    1            decay store write
cfg_addr      in    8            channel
cfg_data      in    32           lane 0 in bits 15:0, lane 1 in bits 31:16
bist_en       in    1            BIST owns the macros
bist_we       in    1            write
bist_addr     in    8            address
bist_data     in    1            data background, copied to every bit
bist_cmp      in    1            compare the data of this read
bist_clear    in    1            clear the fail flags
res_valid     out   1            result beat
res_seq       out   2
res_chan      out   8
res_y         out   16*LANES
bist_fail     out   LANES+1      sticky fail flags: state macros of lanes 0 to LANES-1, then decay
scan_en       in    1            not registered
test_mode     in    1            not registered
scan_in       in    24
scan_out      out   24           driven low in the RTL, stitched in the layout
============  ====  ===========  ===============================================================

Beat rules at the pins
----------------------

The top's scheduler has already resolved runs. ``op_first`` is set only on the first beat of
a run that must load or clear its word. A run that continues from the loop arrives with
``op_first`` low. ``op_last`` is set on a run's last beat and writes the word back.

The partition keeps a phase counter that is 0 in the first cycle after its registered reset
falls inactive and counts modulo 4. A valid beat at the pin register must carry channel
position ``op_chan[1:0]`` equal to that counter. An assertion in the partition checks it.

The partition relies on these rules. One beat control pipeline (``u_beat_ctrl``) serves
both lanes, since they work in lockstep. Each lane keeps the state words of a run in
rings of four entries that turn with the phase, the write-back word is the last four
results out of the loop, and ``res_chan[1:0]`` comes from the phase counter. A beat out of
its phase, or ``op_first`` or ``op_last`` at another channel position, would give wrong
results. The scheduler discards such beats before they reach a partition
(doc/interface.rst).

Fixed delays, counted in cycles from the beat at the pin:

* ``rglru_pkg::PART_READ_DELAY``: the state memory read of an ``op_first`` beat.
* ``rglru_pkg::PART_WRITE_DELAY``: the state memory write of an ``op_last`` beat.
* ``rglru_pkg::PART_RESULT_DELAY``: ``res_valid`` of a beat.

Decay writes arrive only in cycles without a beat at the pin. A beat after a decay write
reads the new value.

BIST bus
--------

With ``bist_en`` high each collar drives its macro from the bus (``ce_in`` high in every
cycle with a read or a write, ``we_in`` = ``bist_we``, ``addr_in`` = ``bist_addr``,
``wd_in`` = ``bist_data`` in every bit). A cycle with ``bist_cmp`` high is a read. Its read
data is compared, one cycle later, against ``bist_data`` of the read in every bit, and a
mismatch sets the collar's sticky fail flag. ``bist_clear`` clears the flags. Outside BIST the
collars pass the functional ports through.
