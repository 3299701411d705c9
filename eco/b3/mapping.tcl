# ----------------------------------------------------------------------
# mapping.tcl    NaN flag on B2's spares, pin by pin
# ----------------------------------------------------------------------

# Each line takes one spare of B2's top by name and gives the net of
# each pin. Nets named b3_* are new; every other net is B2's and is
# tapped. B2's nets keep the names of the released base, which the
# build holds to release 1.5's manifest before this runs.
#
# B2 nets tapped:
#   net7922          fraction bits 7:0 zero (B1's compare), copy
#   net7923          fraction bits 15:8 zero (B1's compare), copy
#   net7925          fraction bits 22:16 zero and bit 23 one (B1's compare), copy
#   net3241          res_data[23], copy on its way to the port
#   net7924          exponent bits 30:24 all ones and output valid, copy
#   net7887          res_ready, copy at the register block
#   net7920          port reset, active low, copy at B1's ERROR gate
#   net5972          core reset, active high
#   _10055_          ERROR write applied (clear select of every bit)
#   _10074_          write_fields[4]
#   _09999_ _10000_  mirror_take and its complement
#   _09948_          mirror_copy
#   _09844_          ring packet addressed to this stop
#   _09858_          not a valid read of ERROR (B1's read select, inverted)
#   _09881_          ring_out_data[4] as B2 computes it

# ----------------------------------------------------------------------
# Compare beside B1's compare (s00)
# ----------------------------------------------------------------------

# B1's compare nodes are tapped on the copies that B1's buffers carry to
# its AND5 at x = 150.0 um, beside s00, so that no weak AND5 output
# and no port register output takes a new branch. b3_nan_value_n is low
# when bit 23 is one and some fraction bit is one. With bit 23 one,
# net7925 is exactly "bits 22:16 zero", so the AND of the three copies
# is "fraction zero".
spare spare_s00_nand2_1  A  net7922            B  net7923            Y  b3_fraction_low_n
spare spare_s00_nor2_1   A  b3_fraction_low_n  B  b3_fraction_low_n  Y  b3_fraction_low
spare spare_s00_nand2_2  A  b3_fraction_low    B  net7925            Y  b3_fraction_nonzero
spare spare_s00_nand2_3  A  b3_fraction_nonzero  B  net3241          Y  b3_nan_value_n
spare spare_s00_buf_4    A  b3_nan_value_n     Y  b3_nan_value_far_n

# ----------------------------------------------------------------------
# Transfer and ERROR[4] (s07, s06, s11)
# ----------------------------------------------------------------------

spare spare_s07_nand2_1  A  net7887         B  net7924         Y  b3_transfer_n
spare spare_s07_nor2_1   A  b3_transfer_n   B  b3_nan_value_far_n  Y  b3_nan_taken

# res_valid is output_valid AND the port reset, whose copy for B1's
# ERROR gate leaves the west end (x = 55.6 um): a spare buffer of s11
# takes a copy on its way
spare spare_s11_buf_1    A  net7920         Y  b3_port_reset_n

# ERROR[4] = no core reset AND (held and not cleared, OR set). Its QN
# also carries the scan link, so a spare buffer takes its other loads.
spare spare_s06_nand2_1  A  _10055_         B  _10074_         Y  b3_error_keep
spare spare_s06_buf_1    A  spare_s06_flop_1_scan  Y  b3_error_n
spare spare_s06_inv_1    A  b3_error_n      Y  b3_error
spare spare_s06_aoi22_1  A1 b3_error        A2 b3_error_keep \
                         B1 b3_port_reset_n B2 b3_nan_taken    Y  b3_error_next_n
spare spare_s06_nor2_1   A  net5972         B  b3_error_next_n Y  b3_error_next
spare spare_s06_flop_1   D  b3_error_next

# ----------------------------------------------------------------------
# Held refresh copy (s07) and ring-side mirror bit (s08)
# ----------------------------------------------------------------------

# Both flops' outputs are inverted, so the mux on QN gives the true bit.
# The refresh copy's QN also carries its scan link, so a spare buffer
# takes its two functional loads.
spare spare_s07_buf_1    A  spare_s07_flop_1_scan  Y  b3_mirror_n
spare spare_s07_aoi22_1  A1 _09999_  A2 b3_error_n \
                         B1 _10000_  B2 b3_mirror_n            Y  b3_mirror_next
spare spare_s07_flop_1   D  b3_mirror_next

# mirror_copy's complement stands 18 um away, so s08 makes its own
spare spare_s08_inv_1    A  _09948_  Y  b3_copy_n
spare spare_s08_aoi22_1  A1 _09948_  A2 b3_mirror_n \
                         B1 b3_copy_n  B2 spare_s08_flop_1_scan  Y  b3_copy_next
spare spare_s08_flop_1   D  b3_copy_next

# ----------------------------------------------------------------------
# Ring read of ERROR bit 4 (s08, s07)
# ----------------------------------------------------------------------

# ring_out_data[4] gains the mirror bit on a valid read of ERROR
spare spare_s08_nor2_1   A  spare_s08_flop_1_scan  B  _09858_  Y  b3_read_bit
spare spare_s08_nand2_1  A  b3_read_bit     B  _09844_         Y  b3_read_answer_n
spare spare_s08_buf_1    A  b3_read_answer_n  Y  b3_read_answer_far_n
spare spare_s07_inv_1    A  _09881_         Y  b3_answer_n
spare spare_s07_oai22_1  A1 b3_answer_n     A2 b3_answer_n \
                         B1 b3_read_answer_far_n B2 b3_read_answer_far_n  Y  b3_answer
reconnect {u_ring_stop.ring_out_data[4]$_DFF_P_} D b3_answer
