Four-state check: feed tags after reset
=======================================

The project's four-state simulation (``scripts/xcheck.sh``, Icarus) holds
both resets for their minimum lengths and then runs three tiles with
back-pressure and APB accesses. Its first run on the RTL failed:

.. code-block:: text

   feed_kind, feed_plane, feed_word, feed_last unknown from 41.405 ns
   until the first feed word (376 clock edges)

The four tags shared the output register of ``feed_data``, which sits behind
a clock gate and has no reset. The tags now have a register of their own on
the free clock with a synchronous reset, and read 0 until the first word;
``feed_data`` stays without reset. The interface chapter states this.

.. list-table::
   :header-rows: 1

   * - Run
     - Unknown control outputs after reset
     - Feed words checked
   * - before
     - 4 (the feed tags, for 376 edges)
     - 336
   * - after
     - none
     - 336
