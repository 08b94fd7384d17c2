-- SIZES
const
  GROUPS: 3;             -- lane 0, lanes 1 to 7, lanes 8 to 15
  LINK_DEPTH: 4;         -- columns in flight between the transmit and receive sides

type
  group_t: 0..GROUPS - 1;
  level_t: 1..GROUPS;    -- groups in use: 1 is x1, 2 is x8, 3 is x16
  target_t: 0..GROUPS;   -- 0 when no power-up is pending
  word_t: enum { W_DATA, W_SKP, W_EIEOS, W_WMARK };
  column_t: record
    kind: word_t;
    level: level_t;      -- data width, or the width a marker names
    carry: array [group_t] of boolean;
    restart: array [group_t] of boolean;   -- first word after electrical idle
  end;
  tx_lane_t: enum { TX_OFF, TX_IDLE, TX_FILLER, TX_ACTIVE };
  rx_lane_t: enum { RX_DOWN, RX_ALIGNED, RX_UP };
  packet_t: enum { P_WIDTH, P_POWER_UP, P_STATUS, P_WRITE };
  event_t: enum { E_STATUS_REPLY, E_LANES_READY, E_SWITCHED, E_REFUSED };
  powerup_t: enum { PU_NONE, PU_WAIT, PU_EIEOS_DUE, PU_SENT };

var
  -- FLIT LAYER
  cfg_full: boolean;
  cfg_kind: packet_t;
  cfg_level: level_t;
  width_out: boolean;    -- a WIDTH waits for SWITCHED or REFUSED
  width_asked: level_t;
  power_out: boolean;    -- a POWER_UP waits for LANES_READY
  status_out: boolean;

  -- TRANSMIT SIDE AND L0P CONTROL
  tx_level: level_t;
  tx_lane: array [group_t] of tx_lane_t;
  quiet: array [group_t] of boolean;       -- electrical idle since its last word
  power_target: target_t;
  powerup: powerup_t;
  pending: array [event_t] of boolean;

  -- LANES
  link_count: 0..LINK_DEPTH;
  link: array [0..LINK_DEPTH - 1] of column_t;

  -- RECEIVE SIDE
  rx_level: level_t;
  rx_lane: array [group_t] of rx_lane_t;
  realigned: array [group_t] of boolean;   -- deskewed since the lane last restarted
  restarting: array [group_t] of boolean;  -- restarted, first word not yet read

function sending(g: group_t): boolean;
begin
  return tx_lane[g] = TX_FILLER | tx_lane[g] = TX_ACTIVE;
end;

function lane_ready(g: group_t): boolean;
begin
  return tx_lane[g] = TX_ACTIVE | (tx_lane[g] = TX_FILLER & realigned[g]);
end;

function width_ready(level: level_t): boolean;
begin
  for g: group_t do
    if g < level & !lane_ready(g) then
      return false;
    endif;
  endfor;
  return true;
end;

function unread(g: group_t): boolean;
begin
  for i: 0..LINK_DEPTH - 1 do
    if i < link_count & link[i].carry[g] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure send(kind: word_t; level: level_t);
begin
  assert link_count < LINK_DEPTH "link overflow";
  link[link_count].kind := kind;
  if kind = W_DATA | kind = W_WMARK then
    link[link_count].level := level;
  else
    undefine link[link_count].level;
  endif;
  for g: group_t do
    link[link_count].carry[g] := sending(g);
    link[link_count].restart[g] := sending(g) & quiet[g];
    quiet[g] := !sending(g);
  endfor;
  link_count := link_count + 1;
end;

procedure raise(e: event_t);
begin
  assert !pending[e] "two events of one kind pending";
  pending[e] := true;
end;

procedure take_cfg();
begin
  cfg_full := false;
  undefine cfg_kind;
  undefine cfg_level;
end;

-- WIDTH HANDSHAKE
procedure switch_width(level: level_t);
var returning: boolean;
begin
  returning := powerup != PU_NONE;
  for g: group_t do
    if g < level then
      tx_lane[g] := TX_ACTIVE;
    elsif returning & g < power_target then
      tx_lane[g] := TX_FILLER;
    elsif tx_lane[g] != TX_OFF then
      tx_lane[g] := TX_IDLE;
    endif;
  endfor;
  if !returning then
    power_target := 0;
  endif;
  tx_level := level;
  raise(E_SWITCHED);
end;

-- FLIT LAYER REQUESTS
ruleset level: level_t do
  rule "flit layer sends WIDTH"
    !cfg_full & !width_out
  ==>
  begin
    cfg_full := true;
    cfg_kind := P_WIDTH;
    cfg_level := level;
    width_out := true;
    width_asked := level;
  end;

  rule "flit layer sends POWER_UP"
    !cfg_full & !power_out
  ==>
  begin
    cfg_full := true;
    cfg_kind := P_POWER_UP;
    cfg_level := level;
    power_out := true;
  end;
end;

rule "flit layer sends STATUS"
  !cfg_full & !status_out
==>
begin
  cfg_full := true;
  cfg_kind := P_STATUS;
  undefine cfg_level;
  status_out := true;
end;

rule "flit layer sends WRITE"
  !cfg_full
==>
begin
  cfg_full := true;
  cfg_kind := P_WRITE;
  undefine cfg_level;
end;

-- CONFIGURATION SLOTS
rule "WIDTH accepted, marker in the handshake slot"
  cfg_full & cfg_kind = P_WIDTH & width_ready(cfg_level) & link_count < LINK_DEPTH
==>
begin
  send(W_WMARK, cfg_level);
  switch_width(cfg_level);
  take_cfg();
end;

-- Revision B order when a SKP is due within the next flit.
rule "WIDTH accepted, SKP first"
  cfg_full & cfg_kind = P_WIDTH & width_ready(cfg_level) & link_count + 1 < LINK_DEPTH
==>
begin
  send(W_SKP, tx_level);
  send(W_WMARK, cfg_level);
  switch_width(cfg_level);
  take_cfg();
end;

rule "WIDTH refused"
  cfg_full & cfg_kind = P_WIDTH & !width_ready(cfg_level) & link_count < LINK_DEPTH
==>
begin
  send(W_SKP, tx_level);
  raise(E_REFUSED);
  take_cfg();
end;

rule "POWER_UP"
  cfg_full & cfg_kind = P_POWER_UP & link_count < LINK_DEPTH
==>
begin
  send(W_SKP, tx_level);
  if cfg_level <= tx_level then
    raise(E_LANES_READY);
  else
    for g: group_t do
      if g >= tx_level & g < cfg_level & tx_lane[g] != TX_FILLER then
        -- The receive side may still be reading the lane from before it went
        -- quiet. Only a deskew after it sees the lane leave electrical idle counts.
        tx_lane[g] := TX_FILLER;
        realigned[g] := false;
        restarting[g] := true;
      elsif g >= cfg_level & tx_lane[g] = TX_FILLER then
        tx_lane[g] := TX_IDLE;
      endif;
    endfor;
    power_target := cfg_level;
    powerup := PU_WAIT;
  endif;
  take_cfg();
end;

rule "STATUS"
  cfg_full & cfg_kind = P_STATUS & link_count < LINK_DEPTH
==>
begin
  send(W_SKP, tx_level);
  raise(E_STATUS_REPLY);
  take_cfg();
end;

rule "WRITE"
  cfg_full & cfg_kind = P_WRITE & link_count < LINK_DEPTH
==>
begin
  send(W_SKP, tx_level);
  take_cfg();
end;

-- TRANSMIT STREAM
rule "data flit"
  link_count < LINK_DEPTH
==>
begin
  send(W_DATA, tx_level);
end;

rule "scheduled SKP"
  link_count < LINK_DEPTH & powerup != PU_EIEOS_DUE
==>
begin
  send(W_SKP, tx_level);
end;

rule "scheduled SKP behind an EIEOS"
  link_count + 1 < LINK_DEPTH
==>
begin
  send(W_EIEOS, tx_level);
  send(W_SKP, tx_level);
  if powerup = PU_EIEOS_DUE then
    powerup := PU_SENT;
  endif;
end;

-- POWER CONTROL
rule "power-up time ends"
  powerup = PU_WAIT
==>
begin
  powerup := PU_EIEOS_DUE;
end;

rule "LANES_READY"
  powerup != PU_NONE & width_ready(power_target)
==>
begin
  raise(E_LANES_READY);
  powerup := PU_NONE;
end;

ruleset g: group_t do
  rule "lane powers down"
    tx_lane[g] = TX_IDLE & rx_level <= g & !unread(g)
  ==>
  begin
    tx_lane[g] := TX_OFF;
  end;
end;

-- RECEIVE SIDE
rule "receive side reads a column"
  link_count > 0
==>
var column: column_t;
var data: boolean;
begin
  column := link[0];
  for i: 0..LINK_DEPTH - 2 do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    else
      undefine link[i];
    endif;
  endfor;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;

  for g: group_t do
    if column.carry[g] then
      if column.restart[g] then
        rx_lane[g] := RX_DOWN;
        realigned[g] := false;
        restarting[g] := false;
      endif;
      data := column.kind = W_DATA & g < column.level;
      switch rx_lane[g]
        case RX_DOWN:
          if column.kind = W_EIEOS then
            rx_lane[g] := RX_ALIGNED;
          endif;
        case RX_ALIGNED:
          if column.kind = W_SKP then
            rx_lane[g] := RX_UP;
            realigned[g] := !restarting[g];
          endif;
        case RX_UP:
      endswitch;
      if data then
        assert rx_lane[g] = RX_UP "data on a lane that is not aligned and deskewed";
        assert column.level = rx_level "data received at the wrong width";
      endif;
    else
      assert !(g < rx_level & column.kind = W_DATA) "data beat missing a lane of the receive width";
      rx_lane[g] := RX_DOWN;
      realigned[g] := false;
    endif;
  endfor;

  if column.kind = W_WMARK then
    for g: group_t do
      if g < column.level then
        assert column.carry[g] & rx_lane[g] = RX_UP "marker switches to a lane that is not deskewed";
      endif;
    endfor;
    rx_level := column.level;
  endif;
end;

-- STATUS PACKETS
function first_pending(e: event_t): boolean;
begin
  for f: event_t do
    if f = e then
      return true;
    endif;
    if pending[f] then
      return false;
    endif;
  endfor;
  return false;
end;

ruleset e: event_t do
  rule "status packet"
    pending[e] & first_pending(e)
  ==>
  begin
    pending[e] := false;
    switch e
      case E_STATUS_REPLY:
        assert status_out "unexpected STATUS_REPLY";
        status_out := false;
      case E_LANES_READY:
        assert power_out "unexpected LANES_READY";
        power_out := false;
      case E_SWITCHED:
        assert width_out "unexpected SWITCHED";
        assert tx_level = width_asked "SWITCHED to another width";
        width_out := false;
        undefine width_asked;
      case E_REFUSED:
        assert width_out "unexpected REFUSED";
        width_out := false;
        undefine width_asked;
    endswitch;
  end;
end;

startstate "reset"
begin
  cfg_full := false;
  undefine cfg_kind;
  undefine cfg_level;
  width_out := false;
  undefine width_asked;
  power_out := false;
  status_out := false;

  tx_level := GROUPS;
  for g: group_t do
    tx_lane[g] := TX_ACTIVE;
    quiet[g] := false;
    rx_lane[g] := RX_DOWN;
    realigned[g] := false;
    restarting[g] := false;
  endfor;
  power_target := 0;
  powerup := PU_NONE;
  for e: event_t do
    pending[e] := false;
  endfor;

  -- start-up EIEOS and SKP
  link_count := 0;
  undefine link;
  send(W_EIEOS, tx_level);
  send(W_SKP, tx_level);

  rx_level := GROUPS;
end;

-- CHECKS
invariant "lane powered down with unread words or in use"
  forall g: group_t do
    tx_lane[g] = TX_OFF -> (!unread(g) & g >= tx_level & g >= rx_level)
  endforall;

invariant "transmit width and lane states disagree"
  forall g: group_t do
    (g < tx_level) = (tx_lane[g] = TX_ACTIVE)
  endforall;

liveness "every request is answered" !width_out & !power_out & !status_out;

liveness "every drained lane powers down" forall g: group_t do tx_lane[g] != TX_IDLE endforall;
