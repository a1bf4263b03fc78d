Memory map
==========

The staging RAM is 2,048 lines of 16 bytes, 32 KB in all, addressed by
``line[10:0]``. Lines are interleaved across the four slices by their two
low bits, and each slice splits its share over two banks of two 256x64
macros. A line's byte address in the RAM is 16 x line, so beat j of a dump
or load, which holds lines 2j and 2j+1, is the 32 bytes from 32j upward.

Lines in the slices
-------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - slice
     - ``line[1:0]``
     - ``u_slice0`` to ``u_slice3``
   * - local line k
     - ``line[10:2]``
     - the line number inside the slice, 0 to 511
   * - bank
     - ``line[2]`` (k[0])
     - bank 0 or 1 of the slice
   * - row
     - ``line[10:3]`` (k[8:1])
     - the address of both macros of the bank, 0 to 255

Each bank is a pair of 256x64 macros at the same row. The low macro holds
dwords 0 and 1 and the high macro dwords 2 and 3.

.. list-table::
   :header-rows: 1

   * - Dword
     - Line bits
     - Macro
     - Macro bits
   * - 0
     - 31:0
     - low
     - 31:0
   * - 1
     - 63:32
     - low
     - 63:32
   * - 2
     - 95:64
     - high
     - 31:0
   * - 3
     - 127:96
     - high
     - 63:32

A few lines worked through:

.. list-table::
   :header-rows: 1

   * - Line
     - RAM byte
     - Slice
     - k
     - Bank
     - Row
     - Beat, half
   * - 0 (0x000)
     - 0x0000
     - 0
     - 0
     - 0
     - 0
     - 0, bits 127:0
   * - 1 (0x001)
     - 0x0010
     - 1
     - 0
     - 0
     - 0
     - 0, bits 255:128
   * - 5 (0x005)
     - 0x0050
     - 1
     - 1
     - 1
     - 0
     - 2, bits 255:128
   * - 677 (0x2A5)
     - 0x2A50
     - 1
     - 169
     - 1
     - 84
     - 338, bits 255:128
   * - 1,030 (0x406)
     - 0x4060
     - 2
     - 257
     - 1
     - 128
     - 515, bits 127:0
   * - 2,047 (0x7FF)
     - 0x7FF0
     - 3
     - 511
     - 1
     - 255
     - 1,023, bits 255:128

Take line 677. Its low bits 01 put it in slice 1, bit 2 puts it in bank 1
and bits 10:3 give row 84. An update of it with mask 0100 changes dword 2
only. When its merge-buffer entry retires, the bank reads row 84 of both
macros, replaces bits 31:0 of the high macro's word and writes both words
back.

Beats
-----

A beat on AXI is 32 bytes in byte lanes 0 to 31 of ``axi_wdata`` or
``axi_rdata``. Beat j carries line 2j in bits 127:0 and line 2j+1 in bits
255:128, so dword d of line 2j is at bits 32d+31:32d and dword d of line
2j+1 at bits 32d+159:32d+128. Byte lane n of beat j is byte 32j + n of the
staging RAM, and a snapshot's data beats are therefore a byte image of the
RAM range.

Even beats come from slices 0 and 1 and odd beats from slices 2 and 3. Beat
j holds local line k = j / 2 (rounded down) of the two slices that hold it.

Dump ranges in the slices
~~~~~~~~~~~~~~~~~~~~~~~~~

A dump of b beats from beat f (b after the limit of 1,024) covers beats
(f + i) mod 1,024 for i below b. Each slice receives its part as a marker
with a first local line k0 and a count n, and takes local lines (k0 + i) mod
512. Because 1,024 is even, a beat keeps its parity across the wrap, and the
even beats of the range go to slices 0 and 1, the odd ones to slices 2 and
3. Slices 0 and 1 get k0 = f / 2 rounded up (modulo 512), and n = b / 2
rounded up when f is even and down when f is odd. Slices 2 and 3 get k0 =
f / 2 rounded down, and the other b - n beats.

For example, a dump of 100 beats from beat 1,000 covers beats 1,000 to
1,023 and then 0 to 75. Slices 0 and 1 get the even beats, k0 = 500 and
n = 50, which are local lines 500 to 511 and then 0 to 37. Slices 2 and 3
get the odd beats 1,001 to 1,023 and 1 to 75, which are also k0 = 500 and
n = 50. A dump of one beat from an even beat gives slices 2 and 3 a marker
with n = 0. Such markers are normal and open no dump in those slices. A dump
of 0 beats sends no marker at all.

Snapshots in a ring
-------------------

A snapshot is its header beat followed by its data beats, (1 + beats) x 32
bytes, starting at the ring's write offset and wrapping at the ring's end.
The address of each beat and the fields of the header beat are given in
"Warminster-CE interface", sections "AXI4 master" and "Snapshot header beat".
The bursts follow the rules of the same section, so a burst ends at every
512-byte boundary of the address and at the ring's end. A ring that passes the
top of the 40-bit address space goes on at address 0, as a load does.

As an example, take a ring at base 0x01_0000_0000 with a size of 40,000
bytes (0x9C40), just committed after a core reset, so both offsets and the
next version are 0. Three dumps go to it.

.. list-table::
   :header-rows: 1

   * - Snapshot
     - Beats
     - Bytes
     - Header at offset
     - Bursts (beats)
     - Write offset after
   * - version 0
     - 1,024
     - 32,800
     - 0x0000
     - 64 x 16, then 1
     - 0x8020 (32,800)
   * - version 1
     - 100
     - 3,232
     - 0x8020
     - 15, 5 x 16, 6
     - 0x8CC0 (36,032)
   * - version 2
     - 200
     - 6,432
     - 0x8CC0
     - 10, 7 x 16, 2, then 4 x 16, 13 from offset 0
     - 0x09A0 (2,464)

The third dump needs 6,432 bytes, but only 40,000 - 36,032 = 3,968 are free
while the first two snapshots are held. It waits until the draw engine's
consumed pulse frees version 0, after which 36,768 bytes are free. Its header
then goes at offset 0x8CC0, its first burst runs to the 512-byte boundary at
0x8E00 (10 beats), seven bursts of 16 reach 0x9C00, and two more beats reach
the ring's end at 0x9C40. That is the header and data beats 0 to 122. Data
beat 123 wraps to offset 0, and the remaining 77 beats go out as four bursts
of 16 and one of 13.

Registers
---------

The APB register map, with the offsets, fields, reset values and error
responses, is given in "Warminster-CE interface", section "APB3 slave". Ring
r has its registers at 0x20 x r, so for example the ``RING_SIZE`` of ring 2
is at 0x48 and the ``RING_STATUS`` of ring 3 at 0x74.
