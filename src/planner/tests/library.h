#pragma once

// Cells and header shared by the planner tests, with ASAP7 names and rounded figures.
inline const char* kLibrary = R"snap(
alnasl-snapshot 1
design small
stage place
dbu 1000
die 0 0 60000 60000
core 1080 1080 58920 58920
row 270 54
wire_rc 32.3 0.173
libcell SDFHx1_ASAP7_75t_R 0.2916 1296 270 core
lpin SDFHx1_ASAP7_75t_R CLK input clock cap=0.45
lpin SDFHx1_ASAP7_75t_R D input cap=0.51
lpin SDFHx1_ASAP7_75t_R SE input cap=1.02
lpin SDFHx1_ASAP7_75t_R SI input cap=0.54
lpin SDFHx1_ASAP7_75t_R QN output function="IQN" max_cap=46.08
lseq SDFHx1_ASAP7_75t_R ff state=IQN clocked_on="CLK" next_state="(!D * !SE) + (!D * !SI) + (SE * !SI)"
libcell SDFLx1_ASAP7_75t_R 0.2916 1296 270 core
lpin SDFLx1_ASAP7_75t_R CLK input clock cap=0.45
lpin SDFLx1_ASAP7_75t_R D input cap=0.51
lpin SDFLx1_ASAP7_75t_R SE input cap=1.02
lpin SDFLx1_ASAP7_75t_R SI input cap=0.54
lpin SDFLx1_ASAP7_75t_R QN output function="IQN" max_cap=46.08
lseq SDFLx1_ASAP7_75t_R ff state=IQN clocked_on="!CLK" next_state="(!D * !SE) + (!D * !SI) + (SE * !SI)"
libcell DFFASRHQNx1_ASAP7_75t_R 0.3 1404 270 core
lpin DFFASRHQNx1_ASAP7_75t_R CLK input clock cap=0.45
lpin DFFASRHQNx1_ASAP7_75t_R D input cap=0.5
lpin DFFASRHQNx1_ASAP7_75t_R RESETN input cap=0.5
lpin DFFASRHQNx1_ASAP7_75t_R SETN input cap=0.5
lpin DFFASRHQNx1_ASAP7_75t_R QN output function="IQN" max_cap=46.08
lseq DFFASRHQNx1_ASAP7_75t_R ff state=IQN clocked_on="CLK" next_state="!D" clear="!SETN" preset="!RESETN"
libcell DLLx1_ASAP7_75t_R 0.19 864 270 core
lpin DLLx1_ASAP7_75t_R CLK input clock cap=0.6
lpin DLLx1_ASAP7_75t_R D input cap=0.6
lpin DLLx1_ASAP7_75t_R Q output function="IQ" max_cap=46.08
lseq DLLx1_ASAP7_75t_R latch state=IQ enable="!CLK" data_in="D"
libcell DHLx1_ASAP7_75t_R 0.19 864 270 core
lpin DHLx1_ASAP7_75t_R CLK input clock cap=0.6
lpin DHLx1_ASAP7_75t_R D input cap=0.6
lpin DHLx1_ASAP7_75t_R Q output function="IQ" max_cap=46.08
lseq DHLx1_ASAP7_75t_R latch state=IQ enable="CLK" data_in="D"
libcell ICGx1_ASAP7_75t_R 0.26 1188 270 core
lpin ICGx1_ASAP7_75t_R CLK input clock cap=2.06
lpin ICGx1_ASAP7_75t_R ENA input cap=0.4
lpin ICGx1_ASAP7_75t_R SE input cap=0.4
lpin ICGx1_ASAP7_75t_R GCLK output max_cap=46.08
lseq ICGx1_ASAP7_75t_R clock_gate type=latch_posedge_precontrol clock=CLK enable=ENA test=SE out=GCLK
libcell BUFx2_ASAP7_75t_R 0.087 324 270 core
lpin BUFx2_ASAP7_75t_R A input cap=0.5
lpin BUFx2_ASAP7_75t_R Y output function="A" max_cap=46.08
ldelay BUFx2_ASAP7_75t_R 25 11 0.5
libcell INVx1_ASAP7_75t_R 0.044 162 270 core
lpin INVx1_ASAP7_75t_R A input cap=0.5
lpin INVx1_ASAP7_75t_R Y output function="!A" max_cap=23
libcell TIELOx1_ASAP7_75t_R 0.044 162 270 core
lpin TIELOx1_ASAP7_75t_R L output function="0"
libcell fakeram7_256x32 352 8400 42000 block
lpin fakeram7_256x32 clk input clock cap=1
lpin fakeram7_256x32 rd_out[0] output
libcell TIEHIx1_ASAP7_75t_R 0.044 162 270 core
lpin TIEHIx1_ASAP7_75t_R H output function="1"
libcell MUX2x1_ASAP7_75t_R 0.1 486 270 core
lpin MUX2x1_ASAP7_75t_R A input cap=0.5
lpin MUX2x1_ASAP7_75t_R B input cap=0.5
lpin MUX2x1_ASAP7_75t_R S input cap=0.5
lpin MUX2x1_ASAP7_75t_R Y output function="(S * B) + (!S * A)"
libcell HB1xp67_ASAP7_75t_R 0.073 270 270 core
lpin HB1xp67_ASAP7_75t_R A input cap=0.4
lpin HB1xp67_ASAP7_75t_R Y output function="A" max_cap=10
ldelay HB1xp67_ASAP7_75t_R 45 20 0.4
libcell HB4xp67_ASAP7_75t_R 0.13 486 270 core
lpin HB4xp67_ASAP7_75t_R A input cap=0.4
lpin HB4xp67_ASAP7_75t_R Y output function="A" max_cap=10
ldelay HB4xp67_ASAP7_75t_R 95 45 0.4
)snap";
