SEC-DED encoder and decoder, unit test
======================================

Each 64-bit word of the payload buffer carries a (72,64) Hsiao code. On a read
the syndrome is formed from the encoder's check byte of the word read and the
check byte read, and the decoder corrects the word and raises its flags from that
syndrome in the next cycle. The testbench injects errors only on bit 0, or on bits
0 and 1, of the first word of a beat. That left the correction of the other 71
positions and almost every double-error syndrome unchecked, so we now test the
encoder and decoder on their own with ``make ecc-unit``
(``tests/ecc/ecc_unit_tb.sv``).

What is checked
---------------

The bench builds its own check matrix from the code's definition, by ranking the
weight-3 bytes rather than with the package's loops. It checks that all 72
columns are distinct and non-zero, that every data column has odd weight of at
least 3, and that each check bit covers 26 data bits, and it compares the 64 data
columns with the package. The syndrome is formed as in the payload buffer, with a
second encoder on the word read.

Each test word is encoded and its check byte is compared with the bench's own.
The word is then read back without an error and with each of its 72 single-bit
errors. A single error must give the flipped position's column as syndrome (data
bit ``i`` gives data column ``i``, and check bit ``j`` gives bit ``j`` alone), the
original word as corrected data, ``single_error`` and no ``double_error``. The
words are all zeros, all ones, 64 walking ones, 64 walking zeros and 500 random
words.

Eight words (all zeros, all ones, ``5555...``, ``aaaa...`` and four random words)
get all 2,556 double-bit errors. The syndrome must be the sum of the two columns,
and only ``double_error`` may be raised. The syndrome then has even weight and
matches no column, so the decoder flips no bit and the word leaves exactly as
read, with both errors in it. The bench checks that it does, because a flip there
would turn the word into a third, wrong word under a double-error flag.

Every output is compared with ``!==``, so an unknown also fails. The bench counts
its cases, prints them, and fails if any count differs from the expected one. The
make rule also fails when the log lacks the bench's ``PASS`` line.

Results
-------

.. list-table::
   :header-rows: 1

   * - Cases
     - Expected
     - Run, seed 1
   * - check matrix items
     - 144
     - 144
   * - words encoded
     - 630
     - 630
   * - reads without error
     - 630
     - 630
   * - single-bit errors
     - 45,360
     - 45,360
   * - double-bit errors
     - 20,448
     - 20,448

.. code-block:: text

   ecc_unit: seed 1, 144 table checks, 630 words encoded, 630 without error, 45360 single errors, 20448 double errors, 0 mismatches
   ecc_unit: PASS

The run with seed 7 passed with the same counts. The make rule takes 0.37 s wall,
and the simulation alone 0.12 s. The bench also runs under Verilator 5.046 with
the same counts and a pass.

A decoder with one wrong term
-----------------------------

To see the bench fail, a copy of the decoder outside the repository had one term
of its weight-3 test changed, from an upper nibble of weight 2 with a lower nibble
of weight 1 to an upper nibble of weight 2 with a lower nibble of weight 0. The
24 data columns of the first kind are then reported as double errors, and double
errors whose syndrome lies in the upper nibble with weight 2 are reported as
single. Neither case is reached by the testbench's injection on bits 0 and 1.

.. code-block:: text

   ERROR: tests/ecc/ecc_unit_tb.sv:103: word 0000000000000000, bit 15 flipped: syndrome 31 corrected 0000000000000000 single 0 double 1, expected syndrome 31
   ERROR: tests/ecc/ecc_unit_tb.sv:103: word 0000000000000000, bit 16 flipped: syndrome 51 corrected 0000000000000000 single 0 double 1, expected syndrome 51
   ecc_unit: seed 1, 144 table checks, 630 words encoded, 630 without error, 45360 single errors, 20448 double errors, 16344 mismatches
   ERROR: tests/ecc/ecc_unit_tb.sv:246: ecc_unit: FAIL, 16344 mismatches

.. list-table::
   :header-rows: 1

   * - Decoder
     - Mismatches
     - Single-bit
     - Double-bit
     - Exit
   * - RTL
     - 0
     - 0
     - 0
     - 0
   * - weight term changed
     - 16,344
     - 15,120 (24 columns, 630 words)
     - 1,224 (153 pairs, 8 words)
     - fail

Two more one-term copies failed as well. A correction compare that ignores
syndrome bit 7 gave 11,016 mismatches, all on double errors, where it flipped a
data bit. A rotation match loop that stops at column 62 gave 630, one for each
word on data bit 63. None of the copies is kept.

Not covered
-----------

Errors of three or more bits are not tested. Such an error can give a syndrome
that equals a column and is then miscorrected, as any SEC-DED code allows. The
payload buffer's use of the decoder is also outside this test: the eight words of
a beat, the capture register, and the merging of the words' flags into the beat's
single and double flags. The syndrome itself never reaches the ports, because a
double-bit error log entry gives the payload entry and not the syndrome
(Interface of andover-tog, Error log). The simulator warns that the package has no
time unit while the bench has one, which does not affect this test.
