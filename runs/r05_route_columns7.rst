r05: route at seven columns
===========================

The committed RTL (COLUMNS 7, one-hot FIFO read) went through the clock tree, routing, the ECO
stage and the GDS merge in the CI flow. After the tree the flow read setup +0.026 ns and hold
+0.021 ns; after routing and extraction:

=====  ======  ============  ===========
mode   corner  setup (ns)    hold (ns)
=====  ======  ============  ===========
func   slow    +0.431        +0.258
func   fast    +2.245        +0.067
bist   slow    +0.431        +0.258
shift  slow    +43.965       +0.258
shift  fast    +45.630       +0.067
=====  ======  ============  ===========

Every endpoint is constrained, the router reported no DRC marker and no antenna fault, and the
routed netlist was proved equal to the RTL (15.7 s). The router's wiring check reported two
Metal1 rings::

    Loop net1689 Metal1 (836.16, 1412.46)
    Loop clknet_leaf_6_clk Metal1 (313.92, 1763.16)

They are not opens and stand in ``signoff/pending`` until the ECO stage removes them. The full
sign-off of this layout was started and had not finished when this record was written.
