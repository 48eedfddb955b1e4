// DPI-C imports of the reference model
`ifndef GDG_MODEL_DPI_SVH
`define GDG_MODEL_DPI_SVH

// Model state
import "DPI-C" function void gdg_model_reset();
import "DPI-C" function int gdg_model_error_count();
import "DPI-C" function void gdg_model_set_link(input int port, input int up);

// Host memory image
import "DPI-C" function void gdg_model_mem_write8(input int unsigned address, input int unsigned data);
import "DPI-C" function void gdg_model_mem_write32(input int unsigned address, input int unsigned data);
import "DPI-C" function int unsigned gdg_model_mem_read8(input int unsigned address);
import "DPI-C" function int unsigned gdg_model_mem_read32(input int unsigned address);

// Peer memory images
import "DPI-C" function void gdg_model_peer_write8(input int port, input int unsigned address,
                                                   input int unsigned data);
import "DPI-C" function int unsigned gdg_model_peer_read8(input int port, input int unsigned address);
import "DPI-C" function int unsigned gdg_model_peer_read32(input int port, input int unsigned address);

// Descriptor and run
import "DPI-C" function void gdg_model_desc_clear();
import "DPI-C" function void gdg_model_desc_word(input int index, input int unsigned word);
import "DPI-C" function int gdg_model_desc_check();
import "DPI-C" function int gdg_model_desc_overlap();
import "DPI-C" function int gdg_model_run();

// Completion of the last run
import "DPI-C" function void gdg_model_cpl_fields(input int sequence_number, input int engine);
import "DPI-C" function void gdg_model_cpl_status(input int status);
import "DPI-C" function int unsigned gdg_model_cpl_word(input int index);
import "DPI-C" function int gdg_model_cpl_check(input int index, input int unsigned word);
import "DPI-C" function int unsigned gdg_model_checksum(input int source);

// Lanes of the last run
import "DPI-C" function int unsigned gdg_model_source_lane32(input int strip, input int segment,
                                                             input int lane, input int word);
import "DPI-C" function int unsigned gdg_model_output_lane32(input int strip, input int segment,
                                                             input int lane, input int word);

// GF(2^8) and matrices
import "DPI-C" function int gdg_model_gf_mul(input int a, input int b);
import "DPI-C" function int gdg_model_gf_inv(input int a);
import "DPI-C" function int gdg_model_cauchy_coef(input int k, input int r, input int j);
import "DPI-C" function int gdg_model_recovery_count(input int k, input int m,
                                                     input longint unsigned lost_mask);
import "DPI-C" function int gdg_model_recovery_source(input int k, input int m,
                                                      input longint unsigned lost_mask, input int s);
import "DPI-C" function int gdg_model_recovery_output(input int k, input int m,
                                                      input longint unsigned lost_mask, input int r);
import "DPI-C" function int gdg_model_recovery_coef(input int k, input int m,
                                                    input longint unsigned lost_mask, input int r,
                                                    input int s);

// Descriptor builder
import "DPI-C" function void gdg_model_build_begin(input int tag, input int opcode, input int k, input int m,
                                                   input int destination);
import "DPI-C" function void gdg_model_build_coef(input int r, input int s, input int value);
import "DPI-C" function void gdg_model_build_cauchy();
import "DPI-C" function int gdg_model_build_recovery(input int m, input longint unsigned lost_mask);
import "DPI-C" function int gdg_model_build_source(input int unsigned address, input int unsigned length);
import "DPI-C" function int gdg_model_build_output(input int unsigned address, input int unsigned length);
import "DPI-C" function void gdg_model_build_set_word(input int index, input int unsigned word);
import "DPI-C" function int unsigned gdg_model_build_word(input int index);
import "DPI-C" function void gdg_model_build_load();

`endif
