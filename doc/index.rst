fraser-roi
==========

fraser-roi is the ROI trigger and waveform buffer of a 128-channel liquid-argon TPC readout
chip in IHP SG13G2. It sits between the ADC bank and the serializer.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
