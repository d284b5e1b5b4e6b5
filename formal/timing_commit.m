-- run_models.sh sets one VARIANT constant to 1 to show that the model catches
-- a fault. Every variant is 0 in the design.

const
  VARIANT_ACK_RESET: 0;
  VARIANT_NO_FRESH: 0;
  VARIANT_LOAD_BEFORE_ACK_FALLS: 0;
  VARIANT_DELIVER_AT_START: 0;

  VALUES: 3;

type
  set_value: 0..VALUES - 1;

var
  -- host side, core_clk
  host_rst: boolean;
  copy: set_value;
  pending: boolean;
  fresh: boolean;
  loaded: boolean;
  carry: boolean;
  committed: set_value;
  request: boolean;
  answered: boolean;
  ack_s1: boolean;
  ack_s2: boolean;
  wanted_s1: boolean;
  wanted_s2: boolean;

  -- panel side, pnl_clk
  pnl_rst: boolean;
  req_s1: boolean;
  req_s2: boolean;
  captured: boolean;
  meta: set_value;
  wanted: boolean;
  ack: boolean;
  applied: set_value;
  started: boolean;

  -- ghost: the value that the sender holds while its request is up, and a
  -- clock cycle seen in reset, since a reset is released synchronously
  sent: set_value;
  host_rst_clocked: boolean;
  pnl_rst_clocked: boolean;
  ack_at_start: boolean;

function TakeEnabled(): boolean;
begin
  return req_s2 & !ack & !captured;
end;

startstate
begin
  host_rst := false;
  copy := 0;
  pending := true;
  fresh := true;
  loaded := false;
  carry := false;
  committed := 0;
  request := false;
  answered := false;
  ack_s1 := false;
  ack_s2 := false;
  wanted_s1 := false;
  wanted_s2 := false;
  pnl_rst := false;
  req_s1 := false;
  req_s2 := false;
  captured := false;
  meta := 0;
  wanted := true;
  ack := false;
  applied := 0;
  started := false;
  ack_at_start := false;
  sent := 0;
  host_rst_clocked := false;
  pnl_rst_clocked := false;
end;

-- one core_clk cycle of the sender, with or without a host commit
procedure SenderCycle(commit: boolean);
var
  idle: boolean;
  delivered: boolean;
  old_pending: boolean;
  old_fresh: boolean;
begin
  idle := !request & (!ack_s2 | VARIANT_LOAD_BEFORE_ACK_FALLS = 1);
  delivered := answered & idle & carry & (!wanted_s2 | VARIANT_DELIVER_AT_START = 1);
  old_pending := pending;
  old_fresh := fresh;

  if host_rst then
    pending := true;
    fresh := true;
    host_rst_clocked := true;
  else
    fresh := false;
    if commit then
      pending := true;
    elsif delivered then
      if applied != copy then
        error "commit acknowledged before its set was applied";
      end;
      if ack_at_start then
        error "commit delivered without being applied at a frame wrap";
      end;
      pending := false;
    end;
  end;

  if request & ack_s2 then
    request := false;
    answered := true;
    if carry then
      loaded := false;
    end;
  elsif answered then
    if idle then
      answered := false;
    end;
  elsif idle & old_pending & !loaded then
    committed := copy;
    loaded := true;
  elsif idle & old_pending then
    request := true;
    carry := true;
    sent := committed;
  elsif idle & wanted_s2 then
    request := true;
    carry := false;
    sent := committed;
  end;
  if old_fresh & VARIANT_NO_FRESH = 0 then
    loaded := false;
    carry := false;
  end;

  ack_s2 := ack_s1;
  ack_s1 := ack;
  wanted_s2 := wanted_s1;
  wanted_s1 := wanted;
end;

ruleset value: set_value do
  rule "host writes the copy"
    !host_rst & !pending & copy != value
  ==>
  begin
    copy := value;
    SenderCycle(false);
  end;
end;

rule "host commits"
  !host_rst & !pending
==>
begin
  SenderCycle(true);
end;

rule "core_clk cycle"
  true
==>
begin
  SenderCycle(false);
end;

rule "host reset asserted"
  !host_rst
==>
begin
  host_rst := true;
  host_rst_clocked := false;
  copy := 0;
  pending := true;
  fresh := true;
end;

rule "host reset released"
  host_rst & host_rst_clocked
==>
begin
  host_rst := false;
  host_rst_clocked := false;
end;

-- one pnl_clk cycle of the receiver, at a frame wrap or not. Every set
-- taken is acknowledged. One taken without confirm (the start after a
-- pnl_clk reset) leaves wanted high, so the sender sends it again for the
-- first frame wrap.
procedure ReceiverCycle(ready: boolean; confirm: boolean);
var
  take: boolean;
  apply: boolean;
  old_ack: boolean;
begin
  take := TakeEnabled();
  apply := captured & ready;
  old_ack := ack;

  if take then
    if !request | committed != sent then
      error "committed set sampled while it may change";
    end;
    meta := committed;
  end;
  if apply then
    applied := meta;
  end;

  if pnl_rst then
    captured := false;
    wanted := true;
    pnl_rst_clocked := true;
  else
    if take then
      captured := true;
    elsif apply then
      captured := false;
    end;
    if apply & confirm then
      wanted := false;
    end;
    if apply then
      started := true;
    end;
  end;

  if apply then
    ack := true;
    ack_at_start := !confirm;
  elsif !req_s2 then
    ack := false;
  end;
  if VARIANT_ACK_RESET = 1 & pnl_rst then
    ack := false;
  end;

  req_s2 := req_s1;
  req_s1 := request;
end;

rule "pnl_clk cycle"
  true
==>
begin
  ReceiverCycle(false, false);
end;

rule "pnl_clk cycle at a frame wrap"
  !pnl_rst & started
==>
begin
  ReceiverCycle(true, true);
end;

rule "pnl_clk cycle taking the set at the start after a reset"
  !pnl_rst & !started
==>
begin
  ReceiverCycle(true, false);
end;

rule "pnl_clk reset asserted"
  !pnl_rst
==>
begin
  pnl_rst := true;
  pnl_rst_clocked := false;
  captured := false;
  wanted := true;
  started := false;
end;

rule "pnl_clk reset released"
  pnl_rst & pnl_rst_clocked
==>
begin
  pnl_rst := false;
  pnl_rst_clocked := false;
end;

invariant "a settled handshake leaves the committed set applied"
  (!host_rst & !pnl_rst & !pending & !request & !ack & !ack_s1 & !ack_s2 &
   !req_s1 & !req_s2 & !captured & !wanted & !wanted_s1 & !wanted_s2)
  -> applied = committed;

liveness "every commit is delivered"
  !pending;

liveness "the panel returns to the committed set after its reset"
  !pnl_rst & !wanted & applied = committed;
