Integration of babahoyo-mce
===========================

``mce`` is a hard block of 2288.5 by 1432.56 um on sky130hd. Its signals and its own supply grid use met1 to met4.
Met5 over the whole block belongs to the chip, and the block cannot be powered without it. All positions below are
in um from the lower-left corner of the block's die.

Power
-----

The block grid is met1 rails under the standard-cell rows and vertical met4 straps. The eight SRAMs carry their own
supply rings, which their abstracts seal with obstructions on met1 to met4, so our grid cannot join them from the
side. Each ring is an island that only a via from met5 reaches. We therefore export the rings' vertical met4 stripes
as supply pins beside our own straps, and the chip's met5 straps join everything.

The block has two supply pins, both on met4:

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
     - Shapes
   * - ``VDD``
     - power
     - Block straps 1.6 um wide centred at x = 40.48 k; two ring stripes 1.74 um wide on each SRAM (``vccd1``)
   * - ``VSS``
     - ground
     - Block straps 1.6 um wide centred at x = 20.24 + 40.48 k; two ring stripes 1.74 um wide on each SRAM
       (``vssd1``)

The block straps run the height of the logic band (y = 440.88 to 1000.72) and the full height of the two gaps between
the row macros, and stop about 5 um short of DLB and RLB. The ring stripes run nearly the full height of each SRAM,
``vssd1`` 1.36 um and ``vccd1`` 4.76 um inside its west and east edges.

The chip must provide horizontal met5 straps across the full width of the block, with a via4 array at every place
where a strap crosses a met4 pin shape of its own net:

.. list-table::
   :header-rows: 1

   * - Net
     - Width
     - Centres
     - Straps
   * - ``VDD``
     - 1.6 um
     - y = 50 + 100 k, from 50 to 1350
     - 14
   * - ``VSS``
     - 1.6 um
     - y = 100 + 100 k, from 100 to 1400
     - 14

This gives 324 ``VDD`` and 273 ``VSS`` crossings. Every SRAM ring stripe is crossed four times by its net, so each
macro has eight feed points a net, and the block grid of each net is fed at every strap that spans the band or a
gap. A different
chip grid is allowed if every ring stripe is still crossed by its own net, but the feed points for grid and IR
analysis must then be regenerated with it (``make power-sources``).

For sign-off we hold each supply at its nominal voltage at exactly these crossings, which stand for the chip's met5
straps. Static IR drop inside the block is then judged against the 3% limit, with each SRAM drawing 4 mW.
``make check-power-sources`` confirms on the final layout that the block grid of each net is one piece and that
every island, and every SRAM, has a feed point.
