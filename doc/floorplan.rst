Floorplan
=========

Each ADC side feeds its own four channels and one FFT unit, so the image is laid out as two mirrored
halves. The left half of the die (x below 63) holds channels 0 to 3 and FFT unit 0, next to the left
ADC in bank 7, and the right half holds channels 4 to 7 and FFT unit 1, next to bank 2. The aligner,
which pairs the two sides and broadcasts the sample stream, is left to the placer between them, and
so is the register file. The frame buffer's block RAMs are anchored under the SDRAM banks along the top
and the streamer's beside the RGMII bank on the lower left, so that both units are drawn to their pins.

The floorplan is given to nextpnr as anchors, not regions. ``scripts/floorplan.py``, run with
``--pre-place``, binds the multipliers and block RAMs of every detector, repair engine and FFT unit to
sites in its own half, and the placer draws each unit's logic towards its hard blocks. Rectangular
regions were tried first and neither placer could legalise them on this netlist
(``runs/floorplan-attempts.md``).

Anchors
-------

The multipliers lie in rows 10, 34 and 58 of the die, 26 sites to each half of a row, and the block
RAMs in rows 22, 46, 70 and 82. A side's multiplier rows are filled group by group in the order
below, from the die edge inwards in the first row, with each row running the other way from the one
before. A group that spills into the next row therefore stays close to the rest of it. The block RAMs
of a group take the free sites nearest its multipliers.

.. anchor table, written by scripts/floorplan.py --table

=====  ========================================================  ===============  ==============
side   order from the die edge                                   multiplier rows  block RAM rows
=====  ========================================================  ===============  ==============
left   channel 0, channel 1, FFT unit 0, channel 2, channel 3    10, 34, 58       22, 46, 70, 82
right  channel 4, channel 5, FFT unit 1, channel 6, channel 7    10, 34, 58       22, 46, 70, 82
       frame buffer and row FIFOs, block RAMs nearest x 63, y 0                   all
       streamer, block RAMs nearest x 0, y 95                                     all
=====  ========================================================  ===============  ==============

.. end of anchor table

Each channel holds 14 multipliers (12 in the repair engine, 2 in the detector) and 8 block RAMs, and
each FFT unit 18 multipliers and 12 block RAMs, so a side anchors 74 of its 78 multiplier sites and 44
of its 104 block RAM sites. The frame buffer's 6 block RAMs and the two row FIFOs take the free sites
nearest the top middle of the die (x 63, y 0), and the streamer's 2 those nearest the lower left corner
(x 0, y 95). A row FIFO sits with the frame buffer rather than with its FFT unit, because its read data
feeds the mover's decisions in mem without a register, and in run c that path, from a FIFO anchored
beside FFT unit 1, limited mem to 92 to 97 MHz. Every logic cell is placed freely.

Placement
---------

.. image:: ../runs/release-run-i-placement.png
   :alt: routed placement of release run i, committed seed 2, one colour per unit

The picture shows the routed placement of the committed seed 2 of release run i (eac9381,
``runs/release-1.0.md``), which met every clock, one colour per unit: engines blue, detectors green, FFT units purple, aligner yellow, frame
buffer cyan, streamer magenta, captures red and orange. The engines fill most of the die, the FFT
units lie in a band across the upper middle of their halves, the frame buffer sits in the centre above
the aligner, the streamer at the lower left, and the detectors in patches along the side edges and
among the engines.
