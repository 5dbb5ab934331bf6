#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cxt_vlc_table.py - writes the CxtVLC encoder ROM for ht_encoder
# ----------------------------------------------------------------------------
"""Write rtl/ht_cxt_vlc_table.sv from the two CxtVLC code tables.

The rows below are typed in from ITU-T T.814 | ISO/IEC 15444-15, Annex C,
CxtVLC_table_0 (quads of the initial line pair) and CxtVLC_table_1 (quads of
the other line pairs), in the order of the standard. Each row holds
c_q, rho, u_off, e_k, e_1, the codeword (first bit in bit 0) and its length.

The encoder looks a quad up by (table, c_q, rho, eps), where eps is the set of
samples whose exponent equals U_q when u_q > 0, and 0 otherwise. For u_q = 0
the row with u_off = 0 is used. For u_q > 0 the rows with u_off = 1, e_k within
rho and (eps & e_k) == e_1 are candidates; the least codeword length minus
popcount(e_k) wins, then the shorter codeword, then the larger e_k.
"""

import argparse
import pathlib
import sys

# ----------------------------------------------------------------------------
# Annex C, CxtVLC_table_0
# ----------------------------------------------------------------------------
TABLE_0 = """
0 1 0 0 0 06 4  0 1 1 1 1 3F 7  0 2 0 0 0 00 3  0 2 1 2 2 7F 7  0 3 0 0 0 11 5
0 3 1 2 2 5F 7  0 3 1 3 1 1F 7  0 4 0 0 0 02 3  0 4 1 4 4 13 6  0 5 0 0 0 0E 5
0 5 1 4 4 23 6  0 5 1 5 1 0F 7  0 6 0 0 0 03 6  0 6 1 0 0 6F 7  0 7 0 0 0 2F 7
0 7 1 2 2 4F 7  0 7 1 2 0 0D 6  0 8 0 0 0 04 3  0 8 1 8 8 3D 6  0 9 0 0 0 1D 6
0 9 1 0 0 2D 6  0 A 0 0 0 01 5  0 A 1 8 8 35 6  0 A 1 A 2 77 7  0 B 0 0 0 37 7
0 B 1 1 1 57 7  0 B 1 1 0 09 6  0 C 0 0 0 1E 5  0 C 1 C C 17 7  0 C 1 C 4 15 6
0 C 1 C 8 25 6  0 D 0 0 0 67 7  0 D 1 1 1 27 7  0 D 1 5 4 47 7  0 D 1 D 8 07 7
0 E 0 0 0 7B 7  0 E 1 2 2 4B 7  0 E 1 A 8 05 6  0 E 1 E 4 3B 7  0 F 0 0 0 5B 7
0 F 1 9 9 1B 7  0 F 1 B A 6B 7  0 F 1 F C 2B 7  0 F 1 F 8 39 6  0 F 1 E 6 73 7
0 F 1 E 2 19 6  0 F 1 F 5 0B 7  0 F 1 F 4 29 6  0 F 1 F 1 33 7
1 0 0 0 0 00 2  1 1 0 0 0 0E 4  1 1 1 1 1 1F 7  1 2 0 0 0 06 4  1 2 1 2 2 3B 6
1 3 0 0 0 1B 6  1 3 1 0 0 3D 6  1 4 0 0 0 0A 4  1 4 1 4 4 2B 6  1 5 0 0 0 0B 6
1 5 1 4 4 33 6  1 5 1 5 1 7F 7  1 6 0 0 0 13 6  1 6 1 0 0 23 6  1 7 0 0 0 3F 7
1 7 1 2 2 5F 7  1 7 1 2 0 03 6  1 8 0 0 0 02 4  1 8 1 8 8 1D 6  1 9 0 0 0 2D 6
1 9 1 0 0 0D 6  1 A 0 0 0 35 6  1 A 1 8 8 15 6  1 A 1 A 2 6F 7  1 B 0 0 0 2F 7
1 B 1 1 1 4F 7  1 B 1 1 0 11 6  1 C 0 0 0 01 5  1 C 1 8 8 25 6  1 C 1 C 4 05 6
1 D 0 0 0 0F 7  1 D 1 1 1 17 7  1 D 1 5 4 39 6  1 D 1 D 8 77 7  1 E 0 0 0 37 7
1 E 1 2 2 57 7  1 E 1 A 8 19 6  1 E 1 E 4 67 7  1 F 0 0 0 07 7  1 F 1 B 8 29 6
1 F 1 8 8 27 7  1 F 1 A 2 09 6  1 F 1 E 4 31 6  1 F 1 F 1 47 7
2 0 0 0 0 00 2  2 1 0 0 0 0E 4  2 1 1 1 1 1B 6  2 2 0 0 0 06 4  2 2 1 2 2 3F 7
2 3 0 0 0 2B 6  2 3 1 1 1 33 6  2 3 1 3 2 7F 7  2 4 0 0 0 0A 4  2 4 1 4 4 0B 6
2 5 0 0 0 01 5  2 5 1 5 5 2F 7  2 5 1 5 1 13 6  2 5 1 5 4 23 6  2 6 0 0 0 03 6
2 6 1 0 0 5F 7  2 7 0 0 0 1F 7  2 7 1 2 2 6F 7  2 7 1 3 1 11 6  2 7 1 7 4 37 7
2 8 0 0 0 02 4  2 8 1 8 8 4F 7  2 9 0 0 0 3D 6  2 9 1 0 0 1D 6  2 A 0 0 0 2D 6
2 A 1 0 0 0D 6  2 B 0 0 0 0F 7  2 B 1 2 2 77 7  2 B 1 2 0 35 6  2 C 0 0 0 15 6
2 C 1 4 4 25 6  2 C 1 C 8 57 7  2 D 0 0 0 17 7  2 D 1 8 8 05 6  2 D 1 C 4 39 6
2 D 1 D 1 67 7  2 E 0 0 0 27 7  2 E 1 2 2 7B 7  2 E 1 2 0 19 6  2 F 0 0 0 47 7
2 F 1 F 1 29 6  2 F 1 1 1 09 6  2 F 1 3 2 07 7  2 F 1 7 4 31 6  2 F 1 F 8 3B 7
3 0 0 0 0 00 3  3 1 0 0 0 04 4  3 1 1 1 1 3D 6  3 2 0 0 0 0C 5  3 2 1 2 2 4F 7
3 3 0 0 0 1D 6  3 3 1 1 1 05 6  3 3 1 3 2 7F 7  3 4 0 0 0 16 5  3 4 1 4 4 2D 6
3 5 0 0 0 06 5  3 5 1 5 5 1A 5  3 5 1 5 1 0D 6  3 5 1 5 4 35 6  3 6 0 0 0 3F 7
3 6 1 4 4 5F 7  3 6 1 6 2 1F 7  3 7 0 0 0 6F 7  3 7 1 6 6 2F 7  3 7 1 6 4 15 6
3 7 1 7 3 77 7  3 7 1 7 1 25 6  3 7 1 7 2 0F 7  3 8 0 0 0 0A 5  3 8 1 8 8 07 7
3 9 0 0 0 39 6  3 9 1 1 1 37 7  3 9 1 9 8 57 7  3 A 0 0 0 19 6  3 A 1 8 8 29 6
3 A 1 A 2 17 7  3 B 0 0 0 67 7  3 B 1 B 1 27 7  3 B 1 1 1 47 7  3 B 1 3 2 09 6
3 B 1 B 8 7B 7  3 C 0 0 0 31 6  3 C 1 4 4 11 6  3 C 1 C 8 3B 7  3 D 0 0 0 5B 7
3 D 1 9 9 1B 7  3 D 1 D 5 2B 7  3 D 1 D 1 21 6  3 D 1 D C 6B 7  3 D 1 D 4 01 6
3 D 1 D 8 4B 7  3 E 0 0 0 0B 7  3 E 1 E 4 73 7  3 E 1 4 4 13 7  3 E 1 C 8 3E 6
3 E 1 E 2 33 7  3 F 0 0 0 53 7  3 F 1 A A 0E 6  3 F 1 B 9 63 7  3 F 1 F C 03 7
3 F 1 F 8 12 5  3 F 1 E 6 23 7  3 F 1 F 5 1E 6  3 F 1 F 4 02 5  3 F 1 F 3 43 7
3 F 1 F 1 1C 5  3 F 1 F 2 2E 6
4 0 0 0 0 00 2  4 1 0 0 0 0E 4  4 1 1 1 1 3F 7  4 2 0 0 0 06 4  4 2 1 2 2 1B 6
4 3 0 0 0 2B 6  4 3 1 2 2 3D 6  4 3 1 3 1 7F 7  4 4 0 0 0 0A 4  4 4 1 4 4 5F 7
4 5 0 0 0 0B 6  4 5 1 0 0 33 6  4 6 0 0 0 13 6  4 6 1 0 0 23 6  4 7 0 0 0 1F 7
4 7 1 4 4 6F 7  4 7 1 4 0 03 6  4 8 0 0 0 02 4  4 8 1 8 8 1D 6  4 9 0 0 0 11 6
4 9 1 0 0 77 7  4 A 0 0 0 01 5  4 A 1 A A 2F 7  4 A 1 A 2 2D 6  4 A 1 A 8 0D 6
4 B 0 0 0 4F 7  4 B 1 B 2 0F 7  4 B 1 0 0 35 6  4 C 0 0 0 15 6  4 C 1 8 8 25 6
4 C 1 C 4 37 7  4 D 0 0 0 57 7  4 D 1 1 1 07 7  4 D 1 1 0 05 6  4 E 0 0 0 17 7
4 E 1 4 4 39 6  4 E 1 C 8 19 6  4 E 1 E 2 67 7  4 F 0 0 0 27 7  4 F 1 9 9 47 7
4 F 1 9 1 29 6  4 F 1 7 6 7B 7  4 F 1 7 2 09 6  4 F 1 B 8 31 6  4 F 1 F 4 3B 7
5 0 0 0 0 00 3  5 1 0 0 0 1A 5  5 1 1 1 1 7F 7  5 2 0 0 0 0A 5  5 2 1 2 2 1D 6
5 3 0 0 0 2D 6  5 3 1 3 3 5F 7  5 3 1 3 2 39 6  5 3 1 3 1 3F 7  5 4 0 0 0 12 5
5 4 1 4 4 1F 7  5 5 0 0 0 0D 6  5 5 1 4 4 35 6  5 5 1 5 1 6F 7  5 6 0 0 0 15 6
5 6 1 2 2 25 6  5 6 1 6 4 2F 7  5 7 0 0 0 4F 7  5 7 1 6 6 57 7  5 7 1 6 4 05 6
5 7 1 7 3 0F 7  5 7 1 7 2 77 7  5 7 1 7 1 37 7  5 8 0 0 0 02 5  5 8 1 8 8 19 6
5 9 0 0 0 26 6  5 9 1 8 8 17 7  5 9 1 9 1 67 7  5 A 0 0 0 1C 5  5 A 1 A A 29 6
5 A 1 A 2 09 6  5 A 1 A 8 31 6  5 B 0 0 0 27 7  5 B 1 9 9 07 7  5 B 1 9 8 11 6
5 B 1 B 3 47 7  5 B 1 B 2 21 6  5 B 1 B 1 7B 7  5 C 0 0 0 01 6  5 C 1 8 8 3E 6
5 C 1 C 4 3B 7  5 D 0 0 0 5B 7  5 D 1 9 9 6B 7  5 D 1 9 8 1E 6  5 D 1 D 5 1B 7
5 D 1 D 4 2E 6  5 D 1 D 1 2B 7  5 E 0 0 0 4B 7  5 E 1 6 6 0B 7  5 E 1 E A 33 7
5 E 1 E 2 0E 6  5 E 1 E C 73 7  5 E 1 E 8 36 6  5 E 1 E 4 53 7  5 F 0 0 0 13 7
5 F 1 7 7 43 7  5 F 1 7 6 16 6  5 F 1 7 5 63 7  5 F 1 F C 23 7  5 F 1 F 4 0C 5
5 F 1 D 9 03 7  5 F 1 F A 3D 7  5 F 1 F 8 14 5  5 F 1 F 3 7D 7  5 F 1 F 2 04 5
5 F 1 F 1 06 6
6 0 0 0 0 00 3  6 1 0 0 0 04 4  6 1 1 1 1 03 6  6 2 0 0 0 0C 5  6 2 1 2 2 0D 6
6 3 0 0 0 1A 5  6 3 1 3 3 3D 6  6 3 1 3 1 1D 6  6 3 1 3 2 2D 6  6 4 0 0 0 0A 5
6 4 1 4 4 3F 7  6 5 0 0 0 35 6  6 5 1 1 1 15 6  6 5 1 5 4 7F 7  6 6 0 0 0 25 6
6 6 1 2 2 5F 7  6 6 1 6 4 1F 7  6 7 0 0 0 6F 7  6 7 1 6 6 4F 7  6 7 1 6 4 05 6
6 7 1 7 3 2F 7  6 7 1 7 1 36 6  6 7 1 7 2 77 7  6 8 0 0 0 12 5  6 8 1 8 8 0F 7
6 9 0 0 0 39 6  6 9 1 1 1 37 7  6 9 1 9 8 57 7  6 A 0 0 0 19 6  6 A 1 2 2 29 6
6 A 1 A 8 17 7  6 B 0 0 0 67 7  6 B 1 9 9 47 7  6 B 1 9 1 09 6  6 B 1 B A 27 7
6 B 1 B 2 31 6  6 B 1 B 8 7B 7  6 C 0 0 0 11 6  6 C 1 C C 07 7  6 C 1 C 8 21 6
6 C 1 C 4 3B 7  6 D 0 0 0 5B 7  6 D 1 5 5 33 7  6 D 1 5 4 01 6  6 D 1 C 8 1B 7
6 D 1 D 1 6B 7  6 E 0 0 0 2B 7  6 E 1 E 2 4B 7  6 E 1 2 2 0B 7  6 E 1 E C 73 7
6 E 1 E 8 3E 6  6 E 1 E 4 53 7  6 F 0 0 0 13 7  6 F 1 6 6 1E 6  6 F 1 E A 2E 6
6 F 1 F 3 0E 6  6 F 1 F 2 02 5  6 F 1 B 9 63 7  6 F 1 F C 16 6  6 F 1 F 8 06 6
6 F 1 F 5 23 7  6 F 1 F 1 1C 5  6 F 1 F 4 26 6
7 0 0 0 0 12 5  7 1 0 0 0 05 6  7 1 1 1 1 7F 7  7 2 0 0 0 39 6  7 2 1 2 2 3F 7
7 3 0 0 0 5F 7  7 3 1 3 3 1F 7  7 3 1 3 2 6F 7  7 3 1 3 1 2F 7  7 4 0 0 0 4F 7
7 4 1 4 4 0F 7  7 5 0 0 0 57 7  7 5 1 1 1 19 6  7 5 1 5 4 77 7  7 6 0 0 0 37 7
7 6 1 0 0 29 6  7 7 0 0 0 17 7  7 7 1 6 6 67 7  7 7 1 7 3 27 7  7 7 1 7 2 47 7
7 7 1 7 5 1B 7  7 7 1 7 1 09 6  7 7 1 7 4 07 7  7 8 0 0 0 7B 7  7 8 1 8 8 3B 7
7 9 0 0 0 5B 7  7 9 1 0 0 31 6  7 A 0 0 0 53 7  7 A 1 2 2 11 6  7 A 1 A 8 6B 7
7 B 0 0 0 2B 7  7 B 1 9 9 4B 7  7 B 1 B 3 0B 7  7 B 1 B 1 73 7  7 B 1 B A 33 7
7 B 1 B 2 21 6  7 B 1 B 8 13 7  7 C 0 0 0 63 7  7 C 1 8 8 23 7  7 C 1 C 4 43 7
7 D 0 0 0 03 7  7 D 1 9 9 7D 7  7 D 1 D 5 5D 7  7 D 1 D 1 01 6  7 D 1 D C 3D 7
7 D 1 D 4 3E 6  7 D 1 D 8 1D 7  7 E 0 0 0 6D 7  7 E 1 6 6 2D 7  7 E 1 E A 0D 7
7 E 1 E 2 1E 6  7 E 1 E C 4D 7  7 E 1 E 8 0E 6  7 E 1 E 4 75 7  7 F 0 0 0 15 7
7 F 1 F F 06 5  7 F 1 F D 35 7  7 F 1 F 7 55 7  7 F 1 F 5 1A 5  7 F 1 F B 25 7
7 F 1 F 3 0A 5  7 F 1 F 9 2E 6  7 F 1 F 1 00 4  7 F 1 F E 65 7  7 F 1 F 6 36 6
7 F 1 F A 02 5  7 F 1 F 2 0C 4  7 F 1 F C 16 6  7 F 1 F 8 04 4  7 F 1 F 4 08 4
"""

# ----------------------------------------------------------------------------
# Annex C, CxtVLC_table_1
# ----------------------------------------------------------------------------
TABLE_1 = """
0 1 0 0 0 00 3  0 1 1 1 1 27 6  0 2 0 0 0 06 3  0 2 1 2 2 17 6  0 3 0 0 0 0D 5
0 3 1 0 0 3B 6  0 4 0 0 0 02 3  0 4 1 4 4 07 6  0 5 0 0 0 15 5  0 5 1 0 0 2B 6
0 6 0 0 0 01 5  0 6 1 0 0 7F 7  0 7 0 0 0 1F 7  0 7 1 0 0 1B 6  0 8 0 0 0 04 3
0 8 1 8 8 05 5  0 9 0 0 0 19 5  0 9 1 0 0 13 6  0 A 0 0 0 09 5  0 A 1 8 8 0B 6
0 A 1 A 2 3F 7  0 B 0 0 0 5F 7  0 B 1 0 0 33 6  0 C 0 0 0 11 5  0 C 1 8 8 23 6
0 C 1 C 4 6F 7  0 D 0 0 0 0F 7  0 D 1 0 0 03 6  0 E 0 0 0 2F 7  0 E 1 4 4 4F 7
0 E 1 4 0 3D 6  0 F 0 0 0 77 7  0 F 1 1 1 37 7  0 F 1 1 0 1D 6
1 0 0 0 0 00 1  1 1 0 0 0 05 4  1 1 1 1 1 7F 7  1 2 0 0 0 09 4  1 2 1 2 2 1F 7
1 3 0 0 0 1D 5  1 3 1 1 1 3F 7  1 3 1 3 2 5F 7  1 4 0 0 0 0D 5  1 4 1 4 4 37 7
1 5 0 0 0 03 6  1 5 1 0 0 6F 7  1 6 0 0 0 2F 7  1 6 1 0 0 4F 7  1 7 0 0 0 0F 7
1 7 1 0 0 77 7  1 8 0 0 0 01 4  1 8 1 8 8 17 7  1 9 0 0 0 0B 6  1 9 1 0 0 57 7
1 A 0 0 0 33 6  1 A 1 0 0 67 7  1 B 0 0 0 27 7  1 B 1 0 0 2B 7  1 C 0 0 0 13 6
1 C 1 0 0 47 7  1 D 0 0 0 07 7  1 D 1 0 0 7B 7  1 E 0 0 0 3B 7  1 E 1 0 0 5B 7
1 F 0 0 0 1B 7  1 F 1 4 4 6B 7  1 F 1 4 0 23 6
2 0 0 0 0 00 1  2 1 0 0 0 09 4  2 1 1 1 1 7F 7  2 2 0 0 0 01 4  2 2 1 2 2 23 6
2 3 0 0 0 3D 6  2 3 1 2 2 3F 7  2 3 1 3 1 1F 7  2 4 0 0 0 15 5  2 4 1 4 4 5F 7
2 5 0 0 0 03 6  2 5 1 0 0 6F 7  2 6 0 0 0 2F 7  2 6 1 0 0 4F 7  2 7 0 0 0 0F 7
2 7 1 0 0 17 7  2 8 0 0 0 05 5  2 8 1 8 8 77 7  2 9 0 0 0 37 7  2 9 1 0 0 57 7
2 A 0 0 0 1D 6  2 A 1 A A 7B 7  2 A 1 A 2 2D 6  2 A 1 A 8 67 7  2 B 0 0 0 27 7
2 B 1 B 2 47 7  2 B 1 0 0 07 7  2 C 0 0 0 0D 6  2 C 1 0 0 3B 7  2 D 0 0 0 5B 7
2 D 1 0 0 1B 7  2 E 0 0 0 6B 7  2 E 1 4 4 2B 7  2 E 1 4 0 4B 7  2 F 0 0 0 0B 7
2 F 1 4 4 73 7  2 F 1 5 1 33 7  2 F 1 7 2 53 7  2 F 1 F 8 13 7
3 0 0 0 0 00 2  3 1 0 0 0 0A 4  3 1 1 1 1 0B 6  3 2 0 0 0 02 4  3 2 1 2 2 23 6
3 3 0 0 0 0E 5  3 3 1 3 3 7F 7  3 3 1 3 2 33 6  3 3 1 3 1 13 6  3 4 0 0 0 16 5
3 4 1 4 4 3F 7  3 5 0 0 0 03 6  3 5 1 1 1 3D 6  3 5 1 5 4 1F 7  3 6 0 0 0 1D 6
3 6 1 0 0 5F 7  3 7 0 0 0 2D 6  3 7 1 4 4 2F 7  3 7 1 5 1 1E 6  3 7 1 7 2 6F 7
3 8 0 0 0 06 5  3 8 1 8 8 4F 7  3 9 0 0 0 0D 6  3 9 1 0 0 35 6  3 A 0 0 0 15 6
3 A 1 2 2 25 6  3 A 1 A 8 0F 7  3 B 0 0 0 05 6  3 B 1 8 8 39 6  3 B 1 B 3 17 7
3 B 1 B 2 19 6  3 B 1 B 1 77 7  3 C 0 0 0 29 6  3 C 1 0 0 09 6  3 D 0 0 0 37 7
3 D 1 4 4 57 7  3 D 1 4 0 31 6  3 E 0 0 0 67 7  3 E 1 4 4 27 7  3 E 1 C 8 47 7
3 E 1 E 2 6B 7  3 F 0 0 0 11 6  3 F 1 6 6 07 7  3 F 1 7 3 7B 7  3 F 1 F A 3B 7
3 F 1 F 2 21 6  3 F 1 F 8 01 6  3 F 1 A 8 5B 7  3 F 1 F 5 1B 7  3 F 1 F 1 3E 6
3 F 1 F 4 2B 7
4 0 0 0 0 00 1  4 1 0 0 0 0D 5  4 1 1 1 1 7F 7  4 2 0 0 0 15 5  4 2 1 2 2 3F 7
4 3 0 0 0 5F 7  4 3 1 0 0 6F 7  4 4 0 0 0 09 4  4 4 1 4 4 23 6  4 5 0 0 0 33 6
4 5 1 0 0 1F 7  4 6 0 0 0 13 6  4 6 1 0 0 2F 7  4 7 0 0 0 4F 7  4 7 1 0 0 57 7
4 8 0 0 0 01 4  4 8 1 8 8 0F 7  4 9 0 0 0 77 7  4 9 1 0 0 37 7  4 A 0 0 0 1D 6
4 A 1 0 0 17 7  4 B 0 0 0 67 7  4 B 1 0 0 6B 7  4 C 0 0 0 05 5  4 C 1 C C 27 7
4 C 1 C 8 47 7  4 C 1 C 4 07 7  4 D 0 0 0 7B 7  4 D 1 0 0 3B 7  4 E 0 0 0 5B 7
4 E 1 2 2 1B 7  4 E 1 2 0 03 6  4 F 0 0 0 2B 7  4 F 1 1 1 4B 7  4 F 1 3 2 0B 7
4 F 1 3 0 3D 6
5 0 0 0 0 00 2  5 1 0 0 0 1E 5  5 1 1 1 1 3B 6  5 2 0 0 0 0A 5  5 2 1 2 2 3F 7
5 3 0 0 0 1B 6  5 3 1 0 0 0B 6  5 4 0 0 0 02 4  5 4 1 4 4 2B 6  5 5 0 0 0 0E 5
5 5 1 4 4 33 6  5 5 1 5 1 7F 7  5 6 0 0 0 13 6  5 6 1 0 0 6F 7  5 7 0 0 0 23 6
5 7 1 2 2 5F 7  5 7 1 2 0 15 6  5 8 0 0 0 16 5  5 8 1 8 8 03 6  5 9 0 0 0 3D 6
5 9 1 0 0 1F 7  5 A 0 0 0 1D 6  5 A 1 0 0 2D 6  5 B 0 0 0 0D 6  5 B 1 1 1 4F 7
5 B 1 1 0 35 6  5 C 0 0 0 06 5  5 C 1 4 4 25 6  5 C 1 C 8 2F 7  5 D 0 0 0 05 6
5 D 1 1 1 77 7  5 D 1 5 4 39 6  5 D 1 D 8 0F 7  5 E 0 0 0 19 6  5 E 1 2 2 57 7
5 E 1 A 8 01 6  5 E 1 E 4 37 7  5 F 0 0 0 1A 5  5 F 1 9 9 17 7  5 F 1 D 5 67 7
5 F 1 F 3 07 7  5 F 1 F 1 29 6  5 F 1 7 6 27 7  5 F 1 F C 09 6  5 F 1 F 4 31 6
5 F 1 F A 47 7  5 F 1 F 8 11 6  5 F 1 F 2 21 6
6 0 0 0 0 00 3  6 1 0 0 0 02 4  6 1 1 1 1 03 6  6 2 0 0 0 0C 4  6 2 1 2 2 3D 6
6 3 0 0 0 1D 6  6 3 1 2 2 0D 6  6 3 1 3 1 7F 7  6 4 0 0 0 04 4  6 4 1 4 4 2D 6
6 5 0 0 0 0A 5  6 5 1 4 4 35 6  6 5 1 5 1 2F 7  6 6 0 0 0 15 6  6 6 1 2 2 3F 7
6 6 1 6 4 5F 7  6 7 0 0 0 25 6  6 7 1 2 2 29 6  6 7 1 3 1 1F 7  6 7 1 7 4 6F 7
6 8 0 0 0 16 5  6 8 1 8 8 05 6  6 9 0 0 0 39 6  6 9 1 0 0 19 6  6 A 0 0 0 06 5
6 A 1 A A 0F 7  6 A 1 A 2 09 6  6 A 1 A 8 4F 7  6 B 0 0 0 0E 6  6 B 1 B 2 77 7
6 B 1 2 2 37 7  6 B 1 A 8 57 7  6 B 1 B 1 47 7  6 C 0 0 0 1A 5  6 C 1 C C 17 7
6 C 1 C 8 67 7  6 C 1 C 4 27 7  6 D 0 0 0 31 6  6 D 1 D 4 07 7  6 D 1 4 4 7B 7
6 D 1 C 8 3B 7  6 D 1 D 1 2B 7  6 E 0 0 0 11 6  6 E 1 E 4 5B 7  6 E 1 4 4 1B 7
6 E 1 E A 6B 7  6 E 1 E 8 21 6  6 E 1 E 2 33 7  6 F 0 0 0 01 6  6 F 1 3 3 4B 7
6 F 1 7 6 0B 7  6 F 1 F A 73 7  6 F 1 F 2 3E 6  6 F 1 B 9 53 7  6 F 1 F C 63 7
6 F 1 F 8 1E 6  6 F 1 F 5 13 7  6 F 1 F 4 2E 6  6 F 1 F 1 23 7
7 0 0 0 0 04 4  7 1 0 0 0 33 6  7 1 1 1 1 13 6  7 2 0 0 0 23 6  7 2 1 2 2 7F 7
7 3 0 0 0 03 6  7 3 1 1 1 3F 7  7 3 1 3 2 6F 7  7 4 0 0 0 2D 6  7 4 1 4 4 5F 7
7 5 0 0 0 16 5  7 5 1 1 1 3D 6  7 5 1 5 4 1F 7  7 6 0 0 0 1D 6  7 6 1 0 0 77 7
7 7 0 0 0 06 5  7 7 1 7 4 2F 7  7 7 1 4 4 4F 7  7 7 1 7 3 0F 7  7 7 1 7 1 0D 6
7 7 1 7 2 57 7  7 8 0 0 0 35 6  7 8 1 8 8 37 7  7 9 0 0 0 15 6  7 9 1 0 0 27 7
7 A 0 0 0 25 6  7 A 1 0 0 29 6  7 B 0 0 0 1A 5  7 B 1 B 1 17 7  7 B 1 1 1 67 7
7 B 1 3 2 05 6  7 B 1 B 8 7B 7  7 C 0 0 0 39 6  7 C 1 0 0 19 6  7 D 0 0 0 0C 5
7 D 1 D 1 47 7  7 D 1 1 1 07 7  7 D 1 5 4 09 6  7 D 1 D 8 1B 7  7 E 0 0 0 31 6
7 E 1 E 2 3B 7  7 E 1 2 2 5B 7  7 E 1 A 8 3E 6  7 E 1 E 4 0B 7  7 F 0 0 0 00 3
7 F 1 F F 6B 7  7 F 1 F 7 2B 7  7 F 1 F B 4B 7  7 F 1 F 3 11 6  7 F 1 7 6 21 6
7 F 1 F A 01 6  7 F 1 F 2 0A 5  7 F 1 B 9 1E 6  7 F 1 F C 0E 6  7 F 1 F 8 12 5
7 F 1 F 5 2E 6  7 F 1 F 1 02 5  7 F 1 F 4 1C 5
"""


def parse(text):
    fields = text.split()
    if len(fields) % 7:
        raise ValueError("table text does not hold whole rows")
    rows = []
    for index in range(0, len(fields), 7):
        c_q, rho, u_off, e_k, e_1, cwd, length = fields[index:index + 7]
        rows.append((int(c_q, 16), int(rho, 16), int(u_off, 16), int(e_k, 16),
                     int(e_1, 16), int(cwd, 16), int(length)))
    return rows


def check(rows):
    for c_q, rho, u_off, e_k, e_1, cwd, length in rows:
        if not (0 <= c_q < 8 and 0 <= rho < 16 and u_off in (0, 1)):
            raise ValueError(f"bad row {c_q} {rho}")
        if (e_k & ~rho) or (e_1 & ~e_k) or not 1 <= length <= 7 or cwd >> length:
            raise ValueError(f"bad row {c_q} {rho:x} {e_k:x} {e_1:x} {cwd:x}")
    # a prefix-free code within every context
    for context in range(8):
        codes = [(cwd, length) for c_q, _, _, _, _, cwd, length in rows if c_q == context]
        for first in codes:
            for second in codes:
                if first is second:
                    continue
                short, long_ = sorted((first, second), key=lambda item: item[1])
                if (long_[0] & ((1 << short[1]) - 1)) == short[0]:
                    raise ValueError(f"codes not prefix free in context {context}")


def select(rows, c_q, rho, eps):
    """Row used by the encoder for one quad, or None where no quad can occur."""
    if rho == 0 and c_q == 0:
        return None
    if eps & ~rho:
        return None
    if eps == 0:
        for row in rows:
            if row[0] == c_q and row[1] == rho and row[2] == 0:
                return row
        raise ValueError(f"no u_off=0 row for c_q {c_q} rho {rho:x}")
    best = None
    best_key = None
    for row in rows:
        if row[0] == c_q and row[1] == rho and row[2] == 1 and (eps & row[3]) == row[4]:
            key = (row[6] - bin(row[3]).count("1"), row[6], -row[3])
            if best is None or key < best_key:
                best = row
                best_key = key
    if best is None:
        raise ValueError(f"no u_off=1 row for c_q {c_q} rho {rho:x} eps {eps:x}")
    return best


def build():
    tables = [parse(TABLE_0), parse(TABLE_1)]
    for rows in tables:
        check(rows)
    entries = {}
    for table, rows in enumerate(tables):
        for c_q in range(8):
            for rho in range(16):
                for eps in range(16):
                    row = select(rows, c_q, rho, eps)
                    if row is not None:
                        index = (table << 11) | (c_q << 8) | (rho << 4) | eps
                        entries[index] = row
    return tables, entries


def render(entries):
    lines = []
    lines.append("// " + "-" * 76)
    lines.append("// ht_cxt_vlc_table.sv - CxtVLC encoder ROM, generated by scripts/gen_cxt_vlc_table.py")
    lines.append("// " + "-" * 76)
    lines.append("")
    lines.append("// Rows of ITU-T T.814 | ISO/IEC 15444-15, Annex C, CxtVLC_table_0 and CxtVLC_table_1.")
    lines.append("// Index {table, c_q, rho, eps}; entries that no quad can reach read as zero.")
    lines.append("")
    lines.append("module ht_cxt_vlc_table (")
    lines.append("  input  logic        initial_pair,")
    lines.append("  input  logic [2:0]  context_q,")
    lines.append("  input  logic [3:0]  rho,")
    lines.append("  input  logic [3:0]  eps,")
    lines.append("  output logic [6:0]  codeword,")
    lines.append("  output logic [2:0]  length,")
    lines.append("  output logic [3:0]  e_k")
    lines.append(");")
    lines.append("")
    lines.append("  logic [11:0] index;")
    lines.append("  logic [13:0] entry;")
    lines.append("")
    lines.append("  assign index    = {!initial_pair, context_q, rho, eps};")
    lines.append("  assign codeword = entry[13:7];")
    lines.append("  assign length   = entry[6:4];")
    lines.append("  assign e_k      = entry[3:0];")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (index)")
    for index in sorted(entries):
        _, _, _, e_k, _, cwd, length = entries[index]
        value = (cwd << 7) | (length << 4) | e_k
        lines.append(f"      12'h{index:03x}: entry = 14'h{value:04x};")
    lines.append("      default: entry = 14'h0000;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", default=str(pathlib.Path(__file__).resolve().parent.parent
                                                / "rtl" / "ht_cxt_vlc_table.sv"))
    parser.add_argument("--check", action="store_true",
                        help="fail if the output file differs from what would be written")
    arguments = parser.parse_args()
    _, entries = build()
    text = render(entries)
    path = pathlib.Path(arguments.output)
    if arguments.check:
        if not path.exists() or path.read_text() != text:
            print(f"{path} is not up to date", file=sys.stderr)
            return 1
        return 0
    path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
