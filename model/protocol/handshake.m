-- Configuration crossing, cycle level

const
  -- A ring_clk period of 5 ns spans at least five clk edges of 909 ps.
  RING_PERIOD: 5;

  -- Protocol fault, off in the checked protocol
  BUG_RESET_CLEARS_SHADOW: false;

type
  -- 0 is the reset default, 1 and 2 are configurations shifted in
  config_t: 0..2;
  age_t: 0..2;
  edges_t: 0..RING_PERIOD;
  ring_state_t: enum { RING_IDLE, RING_WAIT_ACK_LOW };

var
  -- ring domain
  shift: config_t;
  shadow: config_t;
  request: boolean;
  ring_state: ring_state_t;
  ack_meta: boolean;
  ack_sync: boolean;
  ack_late: boolean;

  -- main domain
  request_meta: boolean;
  request_sync: boolean;
  request_last: boolean;
  request_late: boolean;
  acknowledge: boolean;
  applied: config_t;

  main_edges: edges_t;

  -- checker
  intended: config_t;
  shadow_age: age_t;

-- The first flop of a synchronizer that sees its input change can settle to
-- the old value, which delays the crossing by one edge and never by two.
ruleset settle: boolean do
  rule "main clock edge"
    true
  ==>
  var rise: boolean;
      fall: boolean;
  begin
    rise := request_sync & !request_last;
    fall := !request_sync & request_last;

    -- apply on the synchronized rise
    if rise then
      assert shadow_age = 2 "shadow sampled before it settled";
      assert shadow = intended "applied configuration is not the one the ring loaded";
      applied := shadow;
      acknowledge := true;
    elsif fall then
      acknowledge := false;
    endif;

    request_last := request_sync;
    request_sync := request_meta;
    if request_meta != request & !settle & !request_late then
      request_late := true;
    else
      request_meta := request;
      request_late := false;
    endif;
    if shadow_age < 2 then
      shadow_age := shadow_age + 1;
    endif;
    if main_edges < RING_PERIOD then
      main_edges := main_edges + 1;
    endif;
  end;
endruleset;

ruleset settle: boolean; update: boolean do
  rule "ring clock edge"
    main_edges = RING_PERIOD
  ==>
  begin
    main_edges := 0;
    switch ring_state
      case RING_IDLE:
        if update then
          if request then
            request := false;
            ring_state := RING_WAIT_ACK_LOW;
          elsif !ack_sync then
            shadow := shift;
            shadow_age := 0;
            intended := shift;
            request := true;
          else
            ring_state := RING_WAIT_ACK_LOW;
          endif;
        endif;
      case RING_WAIT_ACK_LOW:
        if !ack_sync then
          shadow := shift;
          shadow_age := 0;
          intended := shift;
          request := true;
          ring_state := RING_IDLE;
        endif;
    endswitch;

    ack_sync := ack_meta;
    if ack_meta != acknowledge & !settle & !ack_late then
      ack_late := true;
    else
      ack_meta := acknowledge;
      ack_late := false;
    endif;
  end;
endruleset;

ruleset value: 1..2 do
  rule "ring shifts in a configuration"
    shift != value
  ==>
  begin
    shift := value;
  end;
endruleset;

-- Resets

rule "ring reset"
  main_edges = RING_PERIOD
==>
begin
  main_edges := 0;
  shift := 0;
  if BUG_RESET_CLEARS_SHADOW then
    shadow := 0;
    shadow_age := 0;
  endif;
  request := false;
  ring_state := RING_IDLE;
  ack_meta := false;
  ack_sync := false;
  ack_late := false;
end;

-- Either reset acts at an edge of its own clock.
rule "main reset"
  true
==>
begin
  request_meta := false;
  request_sync := false;
  request_last := false;
  request_late := false;
  acknowledge := false;
  applied := 0;
  if shadow_age < 2 then
    shadow_age := shadow_age + 1;
  endif;
  if main_edges < RING_PERIOD then
    main_edges := main_edges + 1;
  endif;
end;

startstate
begin
  shift := 0;
  shadow := 0;
  request := false;
  ring_state := RING_IDLE;
  ack_meta := false;
  ack_sync := false;
  ack_late := false;
  request_meta := false;
  request_sync := false;
  request_last := false;
  request_late := false;
  acknowledge := false;
  applied := 0;
  intended := 0;
  shadow_age := 2;
  main_edges := RING_PERIOD;
end;

-- A ring update with no reset after it is applied.
liveness "configuration applied"
  applied = intended;
