r07: a buffer on every port
===========================

The first whole sign-off (r06) failed ``electrical:port_buffers`` on 231 ports and hold at the fast
corner by 2.5 ps on ``scan_in[5]``. The port drove 204 fF of wire to its first load, across the
south table channel, with no cell of its own near the pin.

Placement now gives every switching port a buffer next to its pin (``buffer_ports``, after the
regions are released). A first run with that change left one port bare: the tree stage's timing
repair had taken the buffer of ``jtag_trst_n`` out again, since that path has slack to spare. The
net from each port to its buffer is now marked do-not-touch right after placement, clocks aside.

Sign-off of slack and electrical on the first of the two runs (``--only slack,electrical``):

::

    FAIL  slack        57 of 58 items passed
            fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row ... remove the row
    OPEN  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: jtag_trst_n
    figures: setup_slack_ns=0.34863 hold_slack_ns=0.061181

===========================  ==============  ==============  ==============
                             r05             r07, first run  r07
===========================  ==============  ==============  ==============
ports without a buffer       231             1               0 (flow)
flow setup, slow (ns)        +0.431          +0.405          +0.181
flow hold, fast (ns)         +0.067          +0.059          +0.049
sign-off hold, fast (ns)     -0.0025         +0.061          see r08
global-route overflow        0               0               0
router DRC markers           0               0               0
wiring check faults          2 rings         0               0
===========================  ==============  ==============  ==============

The setup path at +0.181 ns runs from ``cost_ready`` (3.5 ns of input delay after the tree's mean
arrival) through the FIFO's pop logic to ``u_cost_out.out_q[69]``. The two Metal1 rings that the
router's wiring check reported in r05 are gone in both runs, so their pending row was removed. The
global router still ends a few tracks over its adjusted capacity on 3 to 6 gcell edges near
(1325, 821) um in the engine band, all with free tracks, and detailed routing clears them.
