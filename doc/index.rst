==========================================
Itaipu-DCV deconvolver: documents
==========================================

.. ------------------------------------------------------------------------
.. index.rst  list of the block's documents
.. ------------------------------------------------------------------------

The documents of the deconvolver block are listed below.

=====================  ==========================================  ==========================================
file                   title                                       contents
=====================  ==========================================  ==========================================
specification.rst      Itaipu-DCV deconvolver: specification       design, sizes and margins, floorplan,
                                                                   clocking, bus plan, verification plan
interface.rst          Itaipu-DCV deconvolver: interface           ports, registers, formats and access
                                                                   rules of both levels
design_review.rst      Itaipu-DCV deconvolver: design review       review findings, fixes and covering tests
=====================  ==========================================  ==========================================
