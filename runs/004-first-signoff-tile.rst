First sign-off of the routed tile
=================================

The sign-off command was run on the first routed tile (stitched chains, clock tree, detailed routing with no router
violation), every check but coverage and mutants, which had run on their own. The layout files were copied aside so
that later flow runs could not change them under the run.

======================  ==========================================================================================
figure                  value
======================  ==========================================================================================
setup slack             +18.8 ps, every mode and corner
hold slack              -55.9 ps at SS, ``scan_in[1]`` to a queue flop's SI pin, 5 endpoints
clock insertion, skew   227 ps mean latency, 47.9 ps skew (limits 380 and 60)
power (virus, TT)       9.90 mW
static IR drop          0.952% VDD, 0.942% VSS (limit 0.6%)
cells placed            44,216, 66.2% utilization, 6,908 um2 of cells
DRC, LVS                pass
======================  ==========================================================================================

Report lines::

    FAIL  slack        36 of 45 items passed
            fail hold/func/SS: -0.055876 ns (at least 0), scan_in[1] to u_queue.g_entry[1].entry[38]$_DFF_P_/SI
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.95186 % (at most 0.6), 6.66 mV at u_reduce.pixel_min[6][12]$_DFF_P_ (51.246, 70.47)
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 119 ports meet logic with no buffer or pad between: rec_data[100], ...
    FAIL  gatesim
            fail synth/test=cells: fails from seed1, ones: %Error: result_collect.sv:316: Assertion failed

Diagnosis and fixes
-------------------

- Hold on ``scan_in``: the layout's SDC left the scan ports unconstrained, so no hold repair reached them. The scan
  ports are now constrained in the layout SDC.
- Port buffers: the placement left inputs that meet logic directly. Every port now gets a buffer.
- Gate-level simulation: the top, which is simulated as RTL around the tile netlists, starts from a random state, and
  its result check fired at time 0, before reset. The check is now armed by the first reset.
- IR drop: the M5 to M7 straps at 10.8 um were too sparse for the 9.9 mW of the virus load, with the drop peaking in the
  middle of the tile. The grid was redesigned (see the specification, 'Power grid').
- Structure and crossings: the lockup latches, the reserved and unread record bits and the static ``tile_id`` were
  listed with their reasons in the tile's configuration.
