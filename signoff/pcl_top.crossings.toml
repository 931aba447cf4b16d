# Top-level clock-domain crossings and allowed structures

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clocks and ahead of each partition segment"

# Record and APB fields
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
         "m_axis_tdata[67]", "m_axis_tdata[68]", "m_axis_tdata[69]", "m_axis_tdata[70]", "m_axis_tdata[71]",
         "m_axis_tdata[72]", "m_axis_tdata[73]", "m_axis_tdata[74]", "m_axis_tdata[75]", "m_axis_tdata[76]",
         "m_axis_tdata[77]", "m_axis_tdata[78]", "m_axis_tdata[79]",
         "m_axis_tdata[96]", "m_axis_tdata[97]", "m_axis_tdata[98]", "m_axis_tdata[99]", "m_axis_tdata[100]",
         "m_axis_tdata[101]", "m_axis_tdata[102]", "m_axis_tdata[103]", "m_axis_tdata[104]", "m_axis_tdata[105]",
         "m_axis_tdata[106]", "m_axis_tdata[107]", "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]",
         "m_axis_tdata[111]", "m_axis_tdata[112]", "m_axis_tdata[113]", "m_axis_tdata[114]", "m_axis_tdata[115]",
         "m_axis_tdata[116]", "m_axis_tdata[117]", "m_axis_tdata[118]", "m_axis_tdata[119]", "m_axis_tdata[120]",
         "m_axis_tdata[121]", "m_axis_tdata[122]", "m_axis_tdata[123]", "m_axis_tdata[124]", "m_axis_tdata[125]",
         "m_axis_tdata[126]", "m_axis_tdata[127]"]
reason = "record bits 15:12, 79:67 and 127:96 are 0 by the record format (Hippocampus-PCL interface, section Records)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address of word registers, and its bits 1:0 are ignored (Hippocampus-PCL interface, section Top-level ports)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta_reg"]
modes = ["func", "bist"]
reason = "rst_n asserts at any time and is synchronized by the two-stage u_rst_sync in clk, whose output resets the clk domain through rst_q and the partitions' registered reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_reset_sync.meta_reg"]
modes = ["func", "bist"]
reason = "presetn asserts at any time and is synchronized by the two-stage u_apb.u_reset_sync in pclk, which resets the APB registers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "trst_n clears the TAP controller, instruction and data registers asynchronously, as IEEE 1149.1 allows. Its release is not synchronized to tck and is safe only while tms is high, which keeps the controller in Test-Logic-Reset so that every TAP register's next value equals its reset value"

# Levels through two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_reg", "u_apb.load_reg",
        "u_core.ack_reg", "u_core.idle_reg", "u_core.loaded_reg", "rst_q_reg",
        "u_raster.resync_reg", "u_bist.bist_runs_reg", "u_apb.bist_seen_reg", "u_tap.bist_mode_reg",
        "u_tap.bist_go_reg", "u_bist.status[*]_reg"]
reason = "single-bit levels, each into its own pcl_sync first stage: the handshake request and acknowledge, CTRL.LOAD, the STATUS bits (IDLE, LOADED, CORE_RESET, RESYNC), BIST's hold of the memories and its return from pclk, the TAP's bist_mode and start request, and the registered BIST status, which is 0 until every engine has finished a run and stable after"

# Register handshake data
[[crossing]]
scheme = "qualified"
from = ["u_apb.req_op[*]_reg", "u_apb.req_counter_reg", "u_apb.req_entry[*]_reg", "u_apb.req_copy[*]_reg",
        "u_apb.req_wdata[*]_reg"]
reason = "request data is held in pclk from the request until the acknowledge, and u_core captures it when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.rsp_data[*]_reg", "u_core.rsp_err_reg"]
reason = "read data and error flag are held in clk from the acknowledge until the request falls, through rst_n as well, and u_apb takes them only when the synchronized acknowledge is seen"
