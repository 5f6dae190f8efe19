.. ---------------------------------------------------------------------------
.. index.rst                       documentation index
.. ---------------------------------------------------------------------------

===============================================
htl, the HyperTransport 3 link and CRC layer
===============================================

The block ``htl`` is the HyperTransport 3 link and CRC layer of the I/O
bridge. It sits between the link PHY and the bridge fabric and is placed
twice, once per processor socket.

.. toctree::
   :maxdepth: 1

   specification
   interface
   protocol_models
   design_review
   integration
